# turn FIFO A1 so that its pins face away from its channel, in memory only
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_delay_a?gen_fifo*1*u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}
