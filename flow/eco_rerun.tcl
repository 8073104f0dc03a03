# The repair after detailed routing (eco.tcl) alone, on the database that the route stage kept
# before it (5_2_pre_eco.odb), so that a change to the repair needs no new detailed route. It
# writes 5_2_route.odb as the route stage does; make final then carries on from there.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_pre_eco.odb 5_1_grt.sdc
source $::env(POST_DETAIL_ROUTE_TCL)
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "eco-rerun: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
