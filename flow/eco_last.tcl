# last setup misses and late SRAM clock pins
# The second round's sizing and clock delays are judged before its nets are routed, and routing
# them can leave an endpoint short again: variant e17 ended 0.033 ns short on the multiply lane
# register that the clean checkout of commit db0280b missed by 0.146 ns. On the extraction of the
# routed result, such a register gets a clock delay cell under the same conditions as in the
# second round, and only the changed nets are routed again. Sourced with the design loaded, the
# repair's procedures and constraints in place and an extraction read.
# The same step also moves the slew buffer of an SRAM clock pin that ends more than 0.57 ns after
# the earliest sink up one level of the tree, where the net that it joins is driven from within
# reach, and gives a delay cell to a pin that is still more than 0.57 ns ahead of the latest sink
# and that its setup slack had held in the second round.
set before [net_records]
global_route -start_incremental
set misses [llength [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -sort_by_slack -slack_max 0.0]]
utl::report "eco: $misses setup misses left"
if {$misses > 0} {
  utl::report "eco: [eco_setup_skew [latest_sink [skew_sinks]]]"
}
# The second round's hold buffers and sizing can leave a net over the slew limit that no later
# step reads: on the layout of 70edc7c a size-1 NAND3 (_179505_) reached its load at 2.54 ns after
# that round, against the slow corner's 2.507 ns, and sign-off failed its slew item. The weak-driver
# step of the rounds runs again here on the extraction of the routed result.
set strengthened [eco_weak_drivers]
set moved [eco_late_srams 0.57]
set held [eco_held_skew 0.57]
if {$misses > 0 || $strengthened > 0 || $moved > 0 || $held > 0} {
  global_connect
  eco_route $before last 5
  eco_extract last
} else {
  global_route -end_incremental
}
