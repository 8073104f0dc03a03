set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78
set halo $::env(MACRO_HALO)

proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 20 "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc pad_centre {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      set box [$inst getBBox]
      return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                   [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  utl::error FLW 21 "no pad on port $port"
}

# lower-left corner on the site and row grid of the core, rounded up unless told otherwise
proc place_on_grid {inst x y orient {rounding ceil}} {
  upvar core_x0 core_x0 core_y0 core_y0 site_width site_width row_height row_height
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set rows [expr {($y - $core_y0) / $row_height}]
  set rows [expr {$rounding eq "floor" ? floor($rows + 1e-6) : ceil($rows - 1e-6)}]
  set y [expr {$core_y0 + $rows * $row_height}]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  return [expr {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
}

proc width_of {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height_of {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# south band, either side of the clock pad, pins north
set coef [find_macro $block *u_unmix?u_coef_ram?u_macro]
set feature [find_macro $block *u_unmix?u_feature_ram?u_macro]
set clock_x [lindex [pad_centre $block clk_core] 0]
place_on_grid $coef [expr {$clock_x - $::env(CLOCK_GAP) / 2.0 - [width_of $coef]}] $core_y0 MX
place_on_grid $feature [expr {$clock_x + $::env(CLOCK_GAP) / 2.0}] $core_y0 MX
set south_top [expr {$core_y0 + max([height_of $coef], [height_of $feature])}]

# north band, under the event output pads, pins south
set queue [find_macro $block *u_event_out?u_queue_ram?u_macro]
set event_x [lindex [pad_centre $block eo_clk] 0]
set queue_x [expr {min(max($event_x - [width_of $queue] / 2.0, $core_x0), $core_x1 - [width_of $queue])}]
set queue_y [expr {$core_y1 - [height_of $queue]}]
place_on_grid $queue $queue_x $queue_y R0 floor
set north_bottom [ord::dbu_to_microns [[$queue getBBox] yMin]]

# FIFO stacks: a pair facing a channel, the front-end gap level with the ADC clock pad, a second pair
set fifo_height 0.0
foreach port {a b} {
  for {set k 0} {$k < 4} {incr k} {
    set fifo($port,$k) [find_macro $block "*u_delay_${port}?gen_fifo*${k}*u_fifo_ram?u_macro"]
  }
  set fifo_height [height_of $fifo($port,0)]
}
set stack_height [expr {4 * $fifo_height + 2 * $::env(CHANNEL_HEIGHT) + $::env(FRONT_END_GAP) + 4 * $row_height}]
set stack_floor [expr {$south_top + 2 * $halo + $::env(CHANNEL_HEIGHT)}]
set stack_ceiling [expr {$north_bottom - 2 * $halo - $::env(CHANNEL_HEIGHT)}]
if {$stack_ceiling - $stack_floor < $stack_height} {
  utl::error FLW 22 "FIFO stack of $stack_height um does not fit between $stack_floor and $stack_ceiling"
}

foreach port {a b} side {west east} {
  set gap_y [lindex [pad_centre $block adc_${port}_clk] 1]
  set bottom [expr {$gap_y - $::env(FRONT_END_GAP) / 2.0 - 2 * $fifo_height - $::env(CHANNEL_HEIGHT)}]
  set bottom [expr {min(max($bottom, $stack_floor), $stack_ceiling - $stack_height)}]
  set width [width_of $fifo($port,0)]
  if {$side eq "west"} {
    set x [expr {$core_x0 + $::env(EDGE_STRIP)}]
    set facing_north MX
    set facing_south R0
  } else {
    set x [expr {$core_x1 - $::env(EDGE_STRIP) - $width}]
    set facing_north R180
    set facing_south MY
  }
  set top [place_on_grid $fifo($port,0) $x $bottom $facing_north]
  set top [place_on_grid $fifo($port,1) $x [expr {$top + $::env(CHANNEL_HEIGHT)}] $facing_south]
  set top [place_on_grid $fifo($port,2) $x [expr {$top + $::env(FRONT_END_GAP)}] $facing_north]
  place_on_grid $fifo($port,3) $x [expr {$top + $::env(CHANNEL_HEIGHT)}] $facing_south
}

# keep-outs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $halo]
  set blockage [odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]]
  utl::report "[$inst getName] [$inst getOrient] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
}
