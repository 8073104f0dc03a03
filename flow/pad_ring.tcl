set block [ord::get_db_block]
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set pad_length $::env(IO_LENGTH)
set pad_width $::env(IO_WIDTH)

source flow/pad_order.tcl

# io rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# pads spread evenly between the corners
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set row_start [expr {$io_offset + $pad_length}]
set row_length [expr {$die_width - 2 * $row_start}]
set pad_names {}
dict for {row names} $pad_edges {
  set count [llength $names]
  set pitch [expr {$row_length / $count}]
  if {$pitch < $pad_width + 2.0} {
    utl::error FLW 3 "$row: $count pads do not fit with fillers in $row_length um"
  }
  set index 0
  foreach name $names {
    set inst [find_pad $block $name]
    set location [expr {round($row_start + ($index + 0.5) * $pitch - $pad_width / 2.0)}]
    place_pad -row $row -location $location [$inst getName]
    lappend pad_names [$inst getName]
    incr index
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# bond pads, which also take the port terminals
set bond_offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
foreach name $pad_names {
  place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset $bond_offset $name
}

remove_io_rows

# port terminals on the pad cells' own pins
# place_bondpad puts each signal port on its bond pad in TopMetal2. The terminal moves to the
# pad cell's pin on Metal5, which the bond pad joins through the pin's own stack, so that no
# signal net has a shape above the top routing layer.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pad_pin ""
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin eq ""} {
    utl::error FLW 4 "no pad cell pin on port [$bterm getName]"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set box [$pad_pin getBBox]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
}
