# Outside the build, with eco_outputs.tcl: it ran at commit 9761bc5 as make eco-outputs-rerun.
# The repair's forwarded charge code step (eco_outputs.tcl) alone, on the routed and repaired
# 5_2_route.odb, which it writes again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] eco_procs.tcl]
eco_constraints
source [file join [file dirname [info script]] eco_outputs.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "eco-outputs-rerun: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
