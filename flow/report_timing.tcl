# one corner, as sign-off reads it
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
set mode_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/func.sdc"}]
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built [expr {[string match 4_* $stage] || [string match 5_* $stage] || [string match 6_* $stage]}]
read_sdc $mode_sdc
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

puts "timing of $stage at $corner with $mode_sdc"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -group_path_count 2 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst register paths, one per endpoint, with their depth in cells
puts [format "%-8s %-6s %-60s %s" slack levels start end]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_property $pin full_name]
    dict set cells [file dirname $inst] 1
  }
  puts [format "%-8.3f %-6d %-60s %s" [get_property $path slack] [expr {[dict size $cells] - 1}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_design_area
