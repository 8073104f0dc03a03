set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# cell and macro area, with every flop at its scan twin's size
# ABC's buffers are left out, because the floorplan stage removes them (REMOVE_ABC_BUFFERS).
set cell_area 0.0
set cell_count 0
set scan_area 0.0
set macro_area 0.0
set widest_macro 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master getType] eq "COVER"} {
    continue
  }
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set widest_macro [expr {max($widest_macro, [ord::dbu_to_microns [$master getWidth]])}]
    continue
  }
  if {[string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  # Synthesis gives one tie cell to each constant, and the floorplan gives each of its loads its own.
  set copies 1
  if {[string match sg13g2_tie* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        set copies [expr {max(1, [llength [[$iterm getNet] getITerms]] - 1)}]
      }
    }
  }
  set cell_area [expr {$cell_area + $copies * $area}]
  incr cell_count $copies
  set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
  if {[$master isSequential] && $twin ne "NULL"} {
    set scan_area [expr {$scan_area + [master_area $twin] - $area}]
  }
}

# square core at the target utilization, on the site grid
set grid 0.48
set target [expr {$::env(CORE_UTIL_TARGET) / 100.0}]
set needed [expr {($cell_area + $scan_area + $macro_area) / $target}]
set side [expr {ceil(sqrt($needed) / $grid) * $grid}]

# The two FIFO stacks, their edge strips and a centre strip set a floor, which binds only on a
# netlist much smaller than the design (the pad ring stand-in).
set centre_min 300.0
set floor [expr {ceil((2 * ($::env(EDGE_STRIP) + $widest_macro) + $centre_min) / $grid) * $grid}]
if {$side < $floor} {
  utl::warn FLW 10 [format "core side %.2f um is below the macro floor %.2f um" $side $floor]
  set side $floor
}

set margin $::env(RING_MARGIN)
set die [expr {$side + 2 * $margin}]
utl::report [format "%d cells of %.0f um2, scan %.0f um2, macros %.0f um2" $cell_count $cell_area $scan_area $macro_area]
utl::report [format "core %.2f um square, die %.2f um square" $side $die]

set out [open $::env(SIZE_FILE) w]
puts $out [format "# %d cells of %.0f um2, scan %.0f um2, macros %.0f um2" $cell_count $cell_area $scan_area $macro_area]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die $die]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
close $out
