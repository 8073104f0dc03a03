global_connect
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# reading the constraints again drops the estimated parasitics
estimate_parasitics -placement
repair_timing_helper
detailed_placement
