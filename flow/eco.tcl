# Repair on the routed wires, run after detailed routing (POST_DETAIL_ROUTE_TCL).
#
# Placement and global-route estimates left some nets at a third of the capacitance that
# extraction finds on the routed wires, so the freeze run kept size-1 drivers on 250 fF nets and
# missed setup by 3.6 ns, which the earlier stages' repair had passed. Here the routed design is
# extracted, the repair runs on those parasitics, and only the nets that it changed are routed
# again.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# rst_n is released through a synchronizer in functional use and through the bypass, timed at the
# 40 ns scan clock, in the test modes. Its flow-only 8 ns recovery bound is dropped, so that the
# removal repair on the bypass has room to delay it. Sign-off keeps its own constraints.
set_false_path -setup -from [get_ports rst_n]

# Extraction with the platform's rules, in a separate OpenROAD run on a copy of the database,
# because extract_parasitics drops the router's patches and the router then finds a min-area
# violation at nearly every via. Sign-off's slow corner takes the capacitance 12% higher, so the
# repair sees that figure at every corner, and the hold margin covers its 12% lower fast one.
proc eco_extract {label} {
  set base $::env(RESULTS_DIR)/5_2_eco_$label
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "adjust_rc -cc_factor 1.12 -gndc_factor 1.12"
  puts $script "write_spef $base.spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $base.tcl \
    >& $::env(LOG_DIR)/5_2_eco_extract_$label.log
  file delete $base.odb $base.tcl
  read_spef $base.spef
  puts "eco: timing $label the repair"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

# Each net's connections, with the master and place of every cell on it. A net whose record
# changes loses its wires and is routed again.
proc net_records {block} {
  set records [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$iterm getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set records [$net getName] [lsort $pins]
  }
  return $records
}

eco_extract before
set before [net_records $block]

if {![grt::have_routes]} {
  global_route
}
global_route -start_incremental

# clock skew
# After extraction the tree spread 0.70 ns at the slow corner, against 0.58 ns estimated. Every
# register or SRAM clock pin more than 0.57 ns ahead of the latest sink gets a delay cell (about
# 0.2 ns), and one more while it stays early. Sinks over 1 ns early are the clock divider's,
# clocked early on purpose, and stay as they are.
set skew_target 0.57
set sinks {}
foreach pin [all_registers -clock_pins -clock [get_clocks {clk_core clk_half}]] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 1 && [lindex $clocks 0] in {clk_core clk_half}} {
    lappend sinks $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sinks {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
  }
}
set latest 0.0
foreach pin $sinks {
  set latency [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {[string is double -strict $latency] && [string is double -strict $fall] && $latency < 1e20} {
    if {$fall < $latency} {
      set latency [expr {$latency - [get_property [lindex [get_property $pin clocks] 0] period] / 2.0}]
    }
    set latest [expr {max($latest, $latency)}]
  }
}
set floor [expr {$latest - $skew_target}]

proc isolate_clock_pin {pin master name} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set sink [$iterm getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}[$sink getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm X] connect $net
}

set delayed 0
foreach pin $sinks {
  for {set step 0} {$step < 3} {incr step} {
    set latency [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $latency] || ![string is double -strict $fall]
        || $fall < $latency || $latency >= $floor || $latency < $latest - 1.0} {
      break
    }
    isolate_clock_pin $pin sg13g2_dlygate4sd1_1 skew_delay_$delayed
    incr delayed
  }
}

# clock pin slew
# Sign-off allows 150 ps at the typical corner, about 0.21 ns here at the slow one. The freeze run
# had four pins at the end of long tree wires over it, so a register or SRAM clock pin over
# 0.17 ns gets its own buffer next to it. Clock gates and the divider are left out, since a
# buffer there would move a whole branch.
set isolated 0
set clock_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend clock_pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
  }
}
foreach pin $clock_pins {
  set drives_clock 0
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[llength [get_property $output clocks]] > 0} {
      set drives_clock 1
    }
  }
  set slew [get_property $pin slew_max]
  if {!$drives_clock && [string is double -strict $slew] && $slew > 0.17} {
    isolate_clock_pin $pin sg13g2_buf_4 clock_slew_$isolated
    incr isolated
  }
}
global_connect
puts [format "eco: %d clock delay cells, latest sink %.3f ns, floor %.3f ns, %d clock pins buffered for slew" \
  $delayed $latest $floor $isolated]

# setup and hold
# Nets that the repair adds have no extracted parasitics and are timed with no wire at all, so
# setup is repaired by sizing alone. A first version that also buffered for slew and fanout left
# 1 mm nets on new size-1 buffers at 1 ns each. Hold buffers sit next to their loads.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_pin_swap -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
check_placement
global_route -end_incremental

# The router cannot read back its own off-grid stubs at SRAM and pad pins (DRT-1010, a
# non-orthogonal wire), so every net on a macro or pad loses its wires too.
set after [net_records $block]
set rewired 0
set new_nets 0
dict for {name pins} $after {
  set net [$block findNet $name]
  set on_macro 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isPad]} {
      set on_macro 1
      break
    }
  }
  if {![dict exists $before $name]} {
    incr new_nets
  } elseif {[dict get $before $name] eq $pins && !$on_macro} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
utl::report "eco: $rewired nets lose their wires, $new_nets nets are new"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set antenna_iterations 0
while {[check_antennas] && $antenna_iterations < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_iterations
}

eco_extract after
