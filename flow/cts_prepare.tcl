set block [ord::get_db_block]

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# half-rate clock mux and its divider
set half_muxes [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] *u_clocks.u_half_mux.u_cell]
if {[llength $half_muxes] != 1} {
  error "expected one half-rate clock mux, found [llength $half_muxes]"
}
set half_mux [$block findInst [lindex $half_muxes 0]]
set functional_input [$half_mux findITerm A0]
set divider_net [$functional_input getNet]
set divider [driver_of $divider_net]
while {$divider ne "" && [is_buffer $divider]} {
  set divider_net [[$divider findITerm A] getNet]
  set divider [driver_of $divider_net]
}
if {$divider eq "" || ![[$divider getMaster] isSequential]} {
  error "no register found behind [$half_mux getName]/A0"
}
puts "divider [$divider getName] drives [$half_mux getName] from net [$divider_net getName]"

# The placer hung the mux behind a weak buffer shared with the divider's data loads, which gave
# clk_half a 2.4 ns slew. The mux is joined to the divider directly.
if {[$functional_input getNet] ne $divider_net} {
  $functional_input disconnect
  $functional_input connect $divider_net
}
