# Repair on the routed wires, run after detailed routing (POST_DETAIL_ROUTE_TCL).
#
# Placement and global-route estimates left some nets at a third of the capacitance that
# extraction finds on the routed wires, so the freeze run kept size-1 drivers on 250 fF nets and
# missed setup by 3.6 ns, which the earlier stages' repair had passed. Here the routed design is
# extracted, the repair runs on those parasitics, and only the nets that it changed are routed
# again. A second round then repeats the local repairs on the extraction of the first round's
# result, since nets that the first round split were timed with no wire until they were routed.
#
# The database before the repair is kept as 5_2_pre_eco.odb, so that the repair alone can run
# again on it (make eco-rerun).
set block [ord::get_db_block]
write_db $::env(RESULTS_DIR)/5_2_pre_eco.odb
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] antenna_gates.tcl]
source [file join [file dirname [info script]] sram_pin_cells.tcl]
eco_constraints

# first round
eco_extract before
set before [net_records]
utl::report "eco: [eco_half_test_clock]"
if {![grt::have_routes]} {
  global_route
}
global_route -start_incremental
utl::report "eco: [eco_clock_slew] for slew"
eco_clock_skew 0.57
set adc_chains [eco_adc_counts]
set_false_path -hold -from [adc_ports] -to [get_clocks clk_core]
eco_legalize

# Setup is repaired first, while every net still has its extracted wires: the buffers that the
# slew steps add split nets, and a split net is timed with no wire until it is routed, so a trial
# that sized after them left gating checks 0.6 ns short behind such nets. For the same reason
# setup is repaired by sizing alone: a first version that also buffered left 1 mm nets on new
# size-1 buffers at 1 ns each.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_pin_swap -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning -verbose
eco_weak_drivers

# hold, with buffers next to the loads
repair_timing -hold -hold_margin 0.1 -verbose

set chain_cells 0
dict for {port count} $adc_chains {
  delay_input $port $count
  incr chain_cells $count
}
global_connect
utl::report "eco: [dict size $adc_chains] ADC inputs delayed by $chain_cells delay cells"
eco_route $before first 0

# second round, on the extraction of the first round's wires: the same local repairs, and no more
# hold margin than the flow's own
eco_extract first
set before [net_records]
global_route -start_incremental
utl::report "eco: [eco_clock_slew] for slew"
set latest [eco_clock_skew 0.57]
utl::report "eco: [eco_trim_adc_chains] ADC delay cells taken out"
utl::report "eco: [eco_extend_adc_chains] ADC delay cells added"
eco_legalize
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning -verbose
eco_weak_drivers
utl::report "eco: [eco_setup_skew $latest]"
repair_timing -hold -hold_margin 0.05 -verbose
eco_route $before second 5

eco_extract after
source [file join [file dirname [info script]] eco_last.tcl]

# hold after the last step, and antenna diodes at gates near a limit
# The last step's clock changes had no hold repair after them: on the layout of da4de87 two scan
# inputs of delay line B ended 0.048 ns short of hold at the fast corner. Hold is repaired here, on
# the extraction of the last step's result, and the diodes' round routes its buffers.
# The router's check credits a driver that joins the net only through a higher metal; the
# stricter deck does not, and it marked gates that the router's check read 0.3 to 5.1% under the
# limit. Every gate over 90% of a limit in the router's check on the finished repair gets a diode,
# and the changed nets are routed again (runs record Antenna diodes at gates near the limit
# (variant f5g)). Nets that the hold repair splits are checked on their old wires here. A hold
# buffer in front of an SRAM input leaves the input's pin diode on the buffer's input net, so the
# diode goes back to the pin's net first (flow/sram_pin_cells.tcl).
set before [net_records]
global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -verbose
utl::report "eco: [keep_sram_pin_cells] SRAM pin diodes moved to their pin's net"
utl::report "eco: [eco_near_limit_diodes 0.9 $::env(REPORTS_DIR)/5_2_eco_antenna_ratios.rpt] antenna diodes at gates near the limit"
eco_route $before antenna 5
eco_extract antenna
