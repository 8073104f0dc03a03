# repair on global-route parasitics, then the whole design routed again
# The platform script reroutes only the nets that its repair changed. On the mended RTL that
# incremental route ended in congestion (GRT-0116), while a whole route of the same repaired
# placement found no overflow, so the repair runs here and every net is routed again.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
detailed_placement
check_placement

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
