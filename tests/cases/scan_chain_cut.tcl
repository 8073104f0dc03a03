# open the scan input of one register in the middle of the chains, in memory only
set block [ord::get_db_block]
set seen 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [incr seen] == 5000} {
    [$inst findITerm SCD] disconnect
    puts "scan input of [$inst getName] opened"
    break
  }
}
