# leave the pin diode of one SRAM address input free to move, in memory only
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sram_pin_diode_*_A_ADDR_0_ [$inst getName]]} {
    $inst setPlacementStatus PLACED
    break
  }
}
