# routed cell area and the outline that it gives at the planned utilization
read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# A square core at 56% of cells and macros, rounded up to 30.24 um (site width and row height),
# and the 362.88 um ring margin on each side.
set step 30.24
set margin 362.88
set side [expr {$step * ceil(sqrt(($cells + $macros) / 0.56) / $step)}]
puts [format "standard cells %d, %.0f um2" $count $cells]
puts [format "macros %.0f um2" $macros]
puts [format "core now %.0f um2, utilization %.1f%%" $core_area [expr {100.0 * ($cells + $macros) / $core_area}]]
puts [format "core at 56%%: %.2f um square, die %.2f um square" $side [expr {$side + 2 * $margin}]]
