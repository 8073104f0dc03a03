# The last step of the repair (eco_last.tcl) alone, on the routed and repaired 5_2_route.odb, which
# it writes again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] eco_procs.tcl]
eco_constraints
eco_extract after
source [file join [file dirname [info script]] eco_last.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "eco-last-rerun: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
