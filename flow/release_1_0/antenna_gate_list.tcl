# A diode at each gate of antenna_gates.tsv, before the second round's nets are routed again, so
# that each gate's net, whose pins change, is routed with its diode. Release 1.0's eco.tcl called
# this with flow/antenna_gates.tsv; the present flow does not call it, since the list names the
# gates of that layout only.
# The kit's deck and the router's check credit a driver that joins the net only through a higher
# metal; the stricter deck does not, and these gates were over its limit by up to 1%.
# A listed net or gate that the database does not have stops the run: the list belongs to the
# flow that made it, and a changed flow needs the stricter deck's list again.
# needs gate_diode from flow/antenna_gates.tcl
proc eco_gate_diodes {list_file} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode eq "NULL"} {
    utl::error FLW 81 "no sg13g2_antennanp in the libraries"
  }
  set handle [open $list_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set count 0
  foreach line $lines {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    lassign [split $line "\t"] net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      utl::error FLW 82 "antenna gate list: no net $net_name or no pin $pin_name"
    }
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      utl::error FLW 83 "antenna gate list: $pin_name is not on $net_name"
    }
    set cell [gate_diode $iterm $net [eco_name antenna_gate]]
    utl::report "eco: diode [$cell getName] at $pin_name on $net_name"
    incr count
  }
  if {$count == 0} {
    utl::error FLW 84 "antenna gate list $list_file names no gate"
  }
  global_connect
  return $count
}
