# writes the pad list and bonding table of doc/pads.rst from a placed database
read_db $::env(PAD_LIST_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/pad_order.tcl

# leads run anticlockwise from the north end of the west side, 22 to a side
# The middle lead of the west, south and east sides is left unconnected, so that each side's
# 21 pads fan out evenly around it.
set sides {
  IO_WEST  {west  reverse 1}
  IO_SOUTH {south forward 23}
  IO_EAST  {east  forward 45}
  IO_NORTH {north reverse 67}
}

set out [open $::env(PAD_LIST_OUT) w]
puts $out "Sninara-EVP pad list"
puts $out "===================="
puts $out ""
puts $out "This file is written by flow/pad_list.tcl from the placed database"
puts $out "(\`\`make pad-list\`\`). The chip has 85 pads in an 88-lead QFN. Leads are"
puts $out "numbered anticlockwise from the north end of the west side, 22 to a side,"
puts $out "and the middle lead of the west, south and east sides is not connected."
puts $out "Pad coordinates are the pad centres in um from the die origin."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - lead"
puts $out "     - side"
puts $out "     - pad"
puts $out "     - kind"
puts $out "     - x"
puts $out "     - y"

foreach {edge setting} $sides {
  lassign $setting side direction lead
  set names [dict get $pad_edges $edge]
  if {$direction eq "reverse"} {
    set names [lreverse $names]
  }
  if {[llength $names] == 21} {
    set names [linsert $names 11 NC]
  }
  foreach name $names {
    if {$name eq "NC"} {
      puts $out "   * - $lead\n     - $side\n     - no connection\n     -\n     -\n     -"
      incr lead
      continue
    }
    set inst [find_pad $block $name]
    set box [$inst getBBox]
    set x [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    set y [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set kind [string map {sg13g2_IOPad ""} [[$inst getMaster] getName]]
    set label $name
    if {[regsub {^u_pad_(.*)_[wens][0-9]$} $name {\1} label]} {
      set label [string toupper $label]
    }
    puts $out "   * - $lead\n     - $side\n     - $label\n     - $kind\n     - $x\n     - $y"
    incr lead
  }
}
close $out
