# A diode at one gate pin, placed at the pin so that detailed placement puts it on the nearest free
# site; at an SRAM pin, which lies on the macro's edge inside the halo, just outside the halo.
proc gate_diode {iterm net name} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode eq "NULL"} {
    utl::error FLW 81 "no sg13g2_antennanp in the libraries"
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set inst [[$iterm getInst] getMaster]
  if {[$inst isBlock]} {
    set box [[$iterm getInst] getBBox]
    set clearance [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 1.0}]]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                   [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$box xMin] - $clearance - [$diode getWidth]}] }
      1 { set x [expr {[$box xMax] + $clearance}] }
      2 { set y [expr {[$box yMin] - $clearance - [$diode getHeight]}] }
      3 { set y [expr {[$box yMax] + $clearance}] }
    }
  }
  set cell [odb::dbInst_create $block $diode $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  return $cell
}

# A diode at every gate that the router's antenna check reads over the given fraction of a metal
# layer's limit, on the routed database (closure variants, at the end of the repair). The check's
# full report lists, per net, gate pin and layer, each ratio with its required ratio; a required
# ratio of 0 sets no limit, and a ratio over its limit carries the mark (VIOLATED). A report line
# that fits none of its forms stops the run, as does a report with no figure, so that a changed
# report format cannot pass as a clean one.
proc eco_near_limit_diodes {fraction report} {
  set block [ord::get_db_block]
  file delete $report
  check_antennas -verbose -report_file $report
  if {![file exists $report]} {
    utl::error FLW 85 "antenna check wrote no report $report"
  }
  set handle [open $report]
  set net_name ""
  set pin_name ""
  set layer ""
  set ratio ""
  set figures 0
  set near [dict create]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    } elseif {[regexp {^Net: (\S+)$} $line -> net_name]} {
      set pin_name ""
    } elseif {[regexp {^Pin: +(\S+) \((\S+)\)$} $line -> pin_name master]} {
      set layer ""
    } elseif {[regexp {^Layer: (\S+)$} $line -> layer]} {
      set ratio ""
    } elseif {[regexp {^(Partial|Cumulative) (side )?area ratio: +([-0-9.eE+]+)$} $line -> - - ratio]} {
    } elseif {[regexp {^Required ratio: +([-0-9.eE+]+) \(([A-Za-z. ]+)\)( \(VIOLATED\))?$} $line -> required kind]} {
      if {$ratio eq "" || $layer eq "" || $pin_name eq ""} {
        close $handle
        utl::error FLW 86 "antenna report: required ratio without its ratio, net $net_name: $line"
      }
      if {[string match *Metal* $layer] && $required > 0} {
        incr figures
        if {$ratio > $fraction * $required} {
          set share [expr {$ratio / $required}]
          if {![dict exists $near $pin_name] || [lindex [dict get $near $pin_name] 1] < $share} {
            dict set near $pin_name [list $net_name $share $layer $kind]
          }
        }
      }
      set ratio ""
    } else {
      close $handle
      utl::error FLW 87 "antenna report: unparsed line '$line'"
    }
  }
  close $handle
  if {$figures == 0} {
    utl::error FLW 88 "antenna report $report has no ratio on a metal layer"
  }
  utl::report "eco: [dict size $near] gates over [expr {round($fraction * 100)}]% of an antenna limit in $figures layer figures"
  set count 0
  dict for {pin_name entry} $near {
    lassign $entry net_name share layer kind
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 89 "antenna report: no cell for $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL" || [$iterm getNet] ne $net} {
      utl::error FLW 90 "antenna report: $pin_name is not on $net_name"
    }
    set cell [gate_diode $iterm $net [eco_name antenna_near]]
    utl::report [format "eco: diode %s at %s on %s, %.1f%% of the %s limit on %s" [$cell getName] \
      $pin_name $net_name [expr {$share * 100}] [string tolower $kind] $layer]
    incr count
  }
  global_connect
  return $count
}
