# move the scan-out mux of chain 2 onto the eo_data[3] pad net, in memory only
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {gen_scan_mux*\[2*.u_scan_mux.u_cell} [$inst getName]]} {
    set output [$inst findITerm X]
    $output disconnect
    foreach candidate [$block getInsts] {
      if {[string match {gen_pad_eo_data*\[3*.u_pad.u_cell} [$candidate getName]]} {
        $output connect [[$candidate findITerm c2p] getNet]
      }
    }
  }
}
