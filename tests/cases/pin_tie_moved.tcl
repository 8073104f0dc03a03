# move the tie cell of one SRAM BIST data input 100 um along its row, fixed there, in memory only
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_delay_b?gen_fifo*2*u_macro [$inst getName]]} {
    set tie [[[[$inst findITerm {A_BIST_DIN[20]}] getNet] getFirstOutput] getInst]
    lassign [$tie getLocation] x y
    $tie setPlacementStatus PLACED
    $tie setLocation [expr {$x + [ord::microns_to_dbu 100]}] $y
    $tie setPlacementStatus FIRM
  }
}
