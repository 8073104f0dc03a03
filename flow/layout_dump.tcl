# writes one line per placed instance for the layout picture
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(PICTURE_DUMP) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
set core [$block getCoreArea]
puts $out "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set class [$master getType]
  set name [$inst getName]
  if {[string match "*FILL*" [$master getName]] || [string match "*fill*" [$master getName]]} {
    continue
  }

  # group by unit for the colours
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match "PAD*" $class] || [string match "*IOPad*" [$master getName]] || [string match "*bondpad*" [$master getName]] || [string match "*Corner*" [$master getName]] || [string match "*Filler*" [$master getName]]} {
    set group pad
  } elseif {[regexp {^u_core\.u_front\.u_(rx|baseline|delay)_a} $name]} {
    set group port_a
  } elseif {[regexp {^u_core\.u_front\.u_(rx|baseline|delay)_b} $name]} {
    set group port_b
  } elseif {[regexp {^u_core\.u_front\.} $name]} {
    set group lanes
  } elseif {[regexp {^u_core\.u_unmix\.} $name]} {
    set group unmix
  } elseif {[regexp {^u_core\.u_(sort|charge_out)\.} $name]} {
    set group sort
  } elseif {[regexp {^u_core\.u_(event_out|spi_regs)\.} $name]} {
    set group output
  } else {
    set group other
  }

  set box [$inst getBBox]
  puts $out "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
