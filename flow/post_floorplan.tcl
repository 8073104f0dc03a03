# scan flops
# Flops are swapped for their scan twins here, ahead of the grid, because scan_replace crashes on
# IHP once the grid is built.
scan_replace

# Every scan enable joins scan_en now, so that placement buffers that net. The scan inputs stay open
# until the chains are stitched.
set block [ord::get_db_block]
source flow/pad_order.tcl
set scan_enable [[[find_pad $block scan_en] findITerm p2c] getNet]
set joined 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SCE]
    if {[$pin getNet] eq "NULL"} {
      $pin connect $scan_enable
      incr joined
    }
  }
}
utl::report "scan enable joined on $joined flops"
