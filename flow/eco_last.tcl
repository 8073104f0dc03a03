# last setup misses
# The second round's sizing and clock delays are judged before its nets are routed, and routing
# them can leave an endpoint short again: variant e17 ended 0.033 ns short on the multiply lane
# register that the clean checkout of commit db0280b missed by 0.146 ns. On the extraction of the
# routed result, such a register gets a clock delay cell under the same conditions as in the
# second round, and only the changed nets are routed again. Sourced with the design loaded, the
# repair's procedures and constraints in place and an extraction read.
set misses [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -sort_by_slack -slack_max 0.0]
if {[llength $misses] == 0} {
  utl::report "eco: no setup miss left"
} else {
  utl::report "eco: [llength $misses] setup misses left"
  set before [net_records]
  global_route -start_incremental
  utl::report "eco: [eco_setup_skew [latest_sink [skew_sinks]]]"
  eco_route $before last 5
  eco_extract last
}
