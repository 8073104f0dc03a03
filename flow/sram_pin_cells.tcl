# SRAM pin cells: one cell of its own beside every SRAM signal input, fixed from the floorplan on.
#
# The stricter antenna deck credits a gate with a diffusion only where that diffusion joins the
# gate's net at the same metal or below. An SRAM input pin lies on Metal2 at the macro's edge, so
# its gate needs a diffusion within a short Metal2 run of the pin: the tie cell that drives a
# constant input, or a diode on any other input. Cells placed near their pins and left to the
# placer drift along the crowded channels at each legalization. Here each such input gets a site
# of its own in the first rows outside the macro's halo, next to the pin, and the cell is fixed
# (FIRM) there, before global placement, so that no later step moves it or hands its site to
# another input's cell.
#
# A pin cell is named after its macro's place in the sorted list of macros and its pin, so that
# the later stages find it again: sram_pin_diode_<macro>_<pin> for a diode. A tie keeps its name.

# Manhattan distance in um from a pin cell's centre to its pin's centre that a placement may not
# exceed: the first row outside a 10 um halo is about 12 um from the edge.
set ::sram_pin_cell_reach 40.0

proc sram_pin_macros {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -index 0 $macros] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# The SRAM signal inputs that need a pin cell, as {macro_index iterm net kind} with kind tie or
# diode. The clock pins A_CLK and B_CLK are left out: the clock tree drives them from buffers
# beside the macro. The BIST clock pins, which tie cells hold low, are constant inputs like the
# rest. The list needs no timing data, so that the floorplan check can read it too.
proc sram_pin_inputs {} {
  set inputs {}
  set index 0
  foreach inst [sram_pin_macros] {
    set iterms {}
    foreach iterm [$inst getITerms] {
      lappend iterms [list [[$iterm getMTerm] getName] $iterm]
    }
    foreach pair [lsort -index 0 $iterms] {
      set iterm [lindex $pair 1]
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        utl::error FLW 120 "SRAM input [$iterm getName] has no driving cell"
      }
      if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        lappend inputs [list $index $iterm $net tie]
      } elseif {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        lappend inputs [list $index $iterm $net diode]
      }
    }
    incr index
  }
  return $inputs
}

proc sram_pin_diode_name {index iterm} {
  return "sram_pin_diode_${index}_[regsub -all {[][]} [[$iterm getMTerm] getName] _]"
}

proc sram_pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# distance in um between an input pin and a cell, centre to centre
proc sram_pin_distance {iterm cell} {
  lassign [sram_pin_centre [$iterm getBBox]] px py
  lassign [sram_pin_centre [$cell getBBox]] cx cy
  return [expr {(abs($px - $cx) + abs($py - $cy)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The rows that lie wholly outside the macro's halo on the side of the pin, nearest first, as
# {row y_distance}.
proc sram_pin_rows {macro iterm} {
  set block [ord::get_db_block]
  set box [$macro getBBox]
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  lassign [sram_pin_centre [$iterm getBBox]] x y
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                 [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  if {$side < 2} {
    utl::error FLW 121 "SRAM input [$iterm getName] is on an upright edge of its macro, which the pin cells do not serve"
  }
  set rows {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {$side == 2 && [$rbox yMax] <= [$box yMin] - $halo} {
      lappend rows [list $row [expr {[$box yMin] - [$rbox yMax]}]]
    } elseif {$side == 3 && [$rbox yMin] >= [$box yMax] + $halo} {
      lappend rows [list $row [expr {[$rbox yMin] - [$box yMax]}]]
    }
  }
  return [lsort -integer -index 1 $rows]
}

# Places every pin cell: a new diode for an input that a cell drives, the input's own tie cell for
# a constant one. Each takes the free run of sites nearest its pin, in the first four rows outside
# the halo, and is fixed there. Sites under a macro, its halo or a placement blockage and sites
# that another pin cell took are not free.
proc place_sram_pin_cells {} {
  set sram_pin_cell_reach $::sram_pin_cell_reach
  set block [ord::get_db_block]
  set db [ord::get_db]
  set diode_master [$db findMaster sg13g2_antennanp]
  if {$diode_master eq "NULL"} {
    utl::error FLW 122 "no sg13g2_antennanp in the libraries"
  }
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    lappend keepouts [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
      set b [$inst getBBox]
      lappend keepouts [list [expr {[$b xMin] - $halo}] [expr {[$b yMin] - $halo}] \
        [expr {[$b xMax] + $halo}] [expr {[$b yMax] + $halo}]]
    }
  }
  set macros [sram_pin_macros]
  array set taken {}
  array set row_keepouts {}
  set ties 0
  set diodes 0
  set worst 0.0
  # inputs in the order of their pins along the edge, so that neighbours take neighbouring sites
  set ordered {}
  foreach input [sram_pin_inputs] {
    lassign $input index iterm net kind
    lassign [sram_pin_centre [$iterm getBBox]] x y
    lappend ordered [list $index $x $input]
  }
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $ordered]] {
    lassign [lindex $entry 2] index iterm net kind
    set macro [lindex $macros $index]
    if {$kind eq "tie"} {
      set cell [[$net getFirstOutput] getInst]
      if {[llength [$net getITerms]] != 2} {
        utl::error FLW 123 "tie cell [$cell getName] of SRAM input [$iterm getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
      }
      set master [$cell getMaster]
    } else {
      set cell ""
      set master $diode_master
    }
    set width [$master getWidth]
    lassign [sram_pin_centre [$iterm getBBox]] px py
    set best ""
    foreach pair [lrange [sram_pin_rows $macro $iterm] 0 3] {
      lassign $pair row dy
      set site_width [[$row getSite] getWidth]
      set count [expr {($width + $site_width - 1) / $site_width}]
      lassign [$row getOrigin] ox oy
      set sites [$row getSiteCount]
      set height [[$row getSite] getHeight]
      set ideal [expr {round(($px - $width / 2.0 - $ox) / double($site_width))}]
      set name [$row getName]
      if {![info exists row_keepouts($name)]} {
        set row_keepouts($name) {}
        foreach k $keepouts {
          lassign $k kx1 ky1 kx2 ky2
          if {$oy < $ky2 && $oy + $height > $ky1} {
            lappend row_keepouts($name) [list $kx1 $kx2]
          }
        }
      }
      for {set shift 0} {$shift <= 200} {incr shift} {
        set dx [expr {$shift * $site_width}]
        if {$best ne "" && $dx + $dy >= [lindex $best 0]} {
          break
        }
        set found ""
        foreach start [list [expr {$ideal - $shift}] [expr {$ideal + $shift}]] {
          if {$start < 0 || $start + $count > $sites} {
            continue
          }
          set free 1
          for {set s $start} {$s < $start + $count} {incr s} {
            if {[info exists taken($name,$s)]} {
              set free 0
              break
            }
          }
          set x1 [expr {$ox + $start * $site_width}]
          set x2 [expr {$x1 + $count * $site_width}]
          foreach k $row_keepouts($name) {
            lassign $k kx1 kx2
            if {$x1 < $kx2 && $x2 > $kx1} {
              set free 0
              break
            }
          }
          if {$free} {
            set found $start
            break
          }
        }
        if {$found ne ""} {
          set best [list [expr {$dx + $dy}] $row $found $count]
          break
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 124 "no free site for the pin cell of SRAM input [$iterm getName]"
    }
    lassign $best - row start count
    set name [$row getName]
    for {set s $start} {$s < $start + $count} {incr s} {
      set taken($name,$s) 1
    }
    if {$kind eq "diode"} {
      set cell [odb::dbInst_create $block $diode_master [sram_pin_diode_name $index $iterm]]
      [$cell findITerm A] connect $net
      incr diodes
    } else {
      incr ties
    }
    lassign [$row getOrigin] ox oy
    $cell setOrient [$row getOrient]
    $cell setLocation [expr {$ox + $start * [[$row getSite] getWidth]}] $oy
    $cell setPlacementStatus FIRM
    set distance [sram_pin_distance $iterm $cell]
    if {$distance > $sram_pin_cell_reach} {
      utl::error FLW 125 [format "pin cell %s of SRAM input %s lands %.1f um from its pin, over %.1f um" \
        [$cell getName] [$iterm getName] $distance $sram_pin_cell_reach]
    }
    set worst [expr {max($worst, $distance)}]
  }
  global_connect
  utl::report [format "SRAM pin cells: %d ties and %d diodes fixed beside their pins, the farthest %.1f um away" \
    $ties $diodes $worst]
}

# Holds the pin cells to their pins on a later stage. A repair that puts a buffer in front of an
# SRAM input leaves the input's diode on the buffer's input net; the diode is moved to the net
# that now reaches the pin. Every pin cell must still be fixed on its place within reach of its
# pin, and every constant input must still have its own tie there; anything else stops the run.
# Returns the number of diodes moved to their pin's net. With mend 0 (the floorplan check) nothing
# is changed, and the count is that of the diodes off their pin's net: timing-driven global
# placement buffers some SRAM inputs, and the global route stage moves their diodes.
proc keep_sram_pin_cells {{mend 1}} {
  set sram_pin_cell_reach $::sram_pin_cell_reach
  set block [ord::get_db_block]
  set moved 0
  set worst 0.0
  set count 0
  foreach input [sram_pin_inputs] {
    lassign $input index iterm net kind
    if {$kind eq "tie"} {
      set cell [[$net getFirstOutput] getInst]
      if {[llength [$net getITerms]] != 2} {
        utl::error FLW 126 "tie cell [$cell getName] of SRAM input [$iterm getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
      }
    } else {
      set cell [$block findInst [sram_pin_diode_name $index $iterm]]
      if {$cell eq "NULL"} {
        utl::error FLW 127 "SRAM input [$iterm getName] has lost its pin diode [sram_pin_diode_name $index $iterm]"
      }
      set anode [$cell findITerm A]
      if {[$anode getNet] ne $net} {
        if {$mend} {
          $anode disconnect
          $anode connect $net
        }
        incr moved
      }
    }
    if {[$cell getPlacementStatus] ne "FIRM"} {
      utl::error FLW 128 "pin cell [$cell getName] of SRAM input [$iterm getName] is [$cell getPlacementStatus], not FIRM"
    }
    set distance [sram_pin_distance $iterm $cell]
    if {$distance > $sram_pin_cell_reach} {
      utl::error FLW 129 [format "pin cell %s of SRAM input %s stands %.1f um from its pin, over %.1f um" \
        [$cell getName] [$iterm getName] $distance $sram_pin_cell_reach]
    }
    set worst [expr {max($worst, $distance)}]
    incr count
  }
  utl::report [format "SRAM pin cells: %d in place, the farthest %.1f um from its pin; %d diodes %s their pin's net" \
    $count $worst $moved [expr {$mend ? "moved to" : "off"}]]
  return $moved
}
