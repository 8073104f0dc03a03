# clock one core register straight from the clk_core pad, in memory only
source flow/pad_order.tcl
set block [ord::get_db_block]
set pad_net [[[find_pad $block clk_core] findITerm p2c] getNet]
foreach inst [$block getInsts] {
  if {[string match {u_core.u_unmix.result_abundances*} [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $pad_net
    puts "[$inst getName] clocked from [$pad_net getName]"
    break
  }
}
