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

# The tie cells that hold SRAM inputs are fixed where placement left them, next to their pins.
# Left free, each later legalization pushed them along the crowded rows at the SRAMs' pin edges:
# in the clean-checkout build of commit 46d89ea the tie of one BIST data input of a delay-line
# SRAM stood 12 um from its pin after placement and 240 um at the end, and the stricter antenna
# deck read that input at 204.5 against 200. The SRAM input diodes of the global route stage skip
# tie-driven inputs, which stay short only while their ties stay put.
set held_ties 0
set tie_reach 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  lassign [$output getAvgXY] - tie_x tie_y
  set sram_load 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set sram_load 1
      lassign [$iterm getAvgXY] - x y
      set tie_reach [expr {max($tie_reach, abs($x - $tie_x) + abs($y - $tie_y))}]
    }
  }
  if {$sram_load} {
    $inst setPlacementStatus LOCKED
    incr held_ties
  }
}
if {$held_ties == 0} {
  error "no tie cell drives an SRAM input"
}
puts [format "%d tie cells at SRAM inputs held in place, the farthest %.1f um from an SRAM pin" \
  $held_ties [ord::dbu_to_microns $tie_reach]]
