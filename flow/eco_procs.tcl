# Procedures of the repair after detailed routing, sourced by eco.tcl (and by a trial run of a
# single round on a routed database).

# The flow-only constraints of the repair, on top of the route stage's.
proc eco_constraints {} {
  set_propagated_clock [all_clocks]

  # rst_n is released through a synchronizer in functional use and through the bypass, timed at the
  # 40 ns scan clock, in the test modes. Its flow-only 8 ns recovery bound is dropped, so that the
  # removal repair on the bypass has room to delay it. Sign-off keeps its own constraints.
  set_false_path -setup -from [get_ports rst_n]

  # The ADC inputs reach a clk_core register only through the test clock muxes, where the tester
  # times them at the 40 ns scan clock. The flow's 8 ns bound from the ADC clocks to clk_core also
  # held these pins there, and the hold repair that the test modes need (2.3 ns at the slow corner)
  # was refused for it. Their setup paths into clk_core are dropped here: in functional use test_mode
  # keeps the muxes on the ADC clocks, so no such path exists, and sign-off times the test modes.
  set_false_path -setup -from [get_ports {adc_a_data[*] adc_a_frame adc_b_data[*] adc_b_frame}] \
    -to [get_clocks clk_core]
}

# Extraction with the platform's rules, in a separate OpenROAD run on a copy of the database,
# because extract_parasitics drops the router's patches and the router then finds a min-area
# violation at nearly every via. Sign-off extracts with the same rules and writes the one result
# for each corner, with the same values but the unit of capacitance set to 1.12 pF at the slow
# corner, 0.88 pF at the fast one and 1 pF at the typical one (its corners check notes that the
# rules are nominal only). The repair reads its result the same way, one file for each of its two
# corners. Read unscaled at both corners, as the second version did, the clean-checkout run of
# commit 01e7aff showed -0.280 ns of setup and -0.058 ns of hold in the repair's last view, where
# sign-off found -0.994 ns and -0.064 ns; read this way, that run's final database gives sign-off's
# figures on both paths. (The first version raised the capacitance by 12% at both corners, which
# timed the fast corner's hold too kindly.)
proc eco_extract {label} {
  set base $::env(RESULTS_DIR)/5_2_eco_$label
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $base.spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $base.tcl \
    >& $::env(LOG_DIR)/5_2_eco_extract_$label.log
  file delete $base.odb $base.tcl
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $base.$corner.spef
    exec sed "1,40s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $base.spef > $scaled
    if {[catch {exec grep -m1 -x "\\*C_UNIT $scale PF" $scaled}]} {
      error "eco: the unit of capacitance in $scaled was not set to $scale PF"
    }
    read_spef -corner $corner $scaled
  }

  # The timing graph must exist before a pin's arrival is read, or OpenROAD crashes.
  find_timing_paths -path_delay max -group_path_count 1
  utl::report "eco: [eco_half_latency]"
  puts "eco: timing $label the repair"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

# clk_half source latency
# The flow times clk_half from the mux output, with the divider's latency up to there set as
# source latency at the clock tree stage, on placement estimates. On the extracted wires of v13
# the divider path was 0.185 ns faster than that (1.582 ns against 1.767 ns), so the repair saw
# the clk_half registers late by as much and left the charge output's registers 0.09 ns under the
# skew floor. The latency is taken again from the divider path on each extraction.
proc eco_half_latency {} {
  set mux [get_cells -hierarchical *u_clocks.u_half_mux.u_cell]
  set input [get_pins -of_objects $mux -filter "lib_pin_name == A0"]
  set output [get_pins -of_objects $mux -filter "lib_pin_name == X"]
  set latency {}
  foreach which {max min} {
    set arrival [get_property $input arrival_${which}_rise]
    set arcs [lmap edge [get_timing_edges -from $input -to $output] {get_property $edge delay_${which}_rise}]
    if {![string is double -strict $arrival] || [llength $arcs] == 0} {
      error "eco: no divider arrival at [get_full_name $input]"
    }
    set arc [expr {$which eq "max" ? [tcl::mathfunc::max {*}$arcs] : [tcl::mathfunc::min {*}$arcs]}]
    dict set latency $which [expr {$arrival + $arc}]
  }
  set_clock_latency -source -late [dict get $latency max] [get_clocks clk_half]
  set_clock_latency -source -early [dict get $latency min] [get_clocks clk_half]
  return [format "clk_half source latency %.3f ns early, %.3f ns late" [dict get $latency min] [dict get $latency max]]
}

# test clock of the half-rate mux
# In the test modes clk_half is clk_core through the mux's test input, which the tree builder joins
# to a leaf of the clk_core tree. Behind that leaf and the whole clk_half tree, the irq register of
# the clean checkout of commit db0280b reached 3.678 ns in shift and capture at the slow corner,
# 1.223 ns after the mean of the port registers, where sign-off allows 1.2 ns (3% of the 40 ns scan
# clock). The test input goes to the trunk that clocks the divider, beside the mux, so that the
# clk_half registers sit about as far into the tree in the test modes as in functional use. The
# flow times clk_half from the mux output and does not see this path; sign-off times it.
proc eco_half_test_clock {} {
  set block [ord::get_db_block]
  set mux [$block findInst [get_full_name [get_cells -hierarchical *u_clocks.u_half_mux.u_cell]]]
  set divider [[[$mux findITerm A0] getNet] getFirstOutput]
  if {$divider eq "NULL"} {
    error "eco: no divider on [$mux getName]/A0"
  }
  set divider [$divider getInst]
  set trunk [[$divider findITerm CLK] getNet]
  set test_input [$mux findITerm A1]
  set old [$test_input getNet]
  if {$old eq $trunk} {
    return "half mux test clock already on [$trunk getName]"
  }
  # The clock tree stage marks the mux dont_touch, so the mark is lifted for the change.
  $mux setDoNotTouch 0
  $test_input disconnect
  $test_input connect $trunk
  $mux setDoNotTouch 1
  return "half mux test clock moved from [$old getName] to [$trunk getName]"
}

# Each net's connections, with the master and place of every cell on it. A net whose record
# changes loses its wires and is routed again.
proc net_records {} {
  set block [ord::get_db_block]
  set records [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$iterm getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set records [$net getName] [lsort $pins]
  }
  return $records
}

# A name for a new cell, and its net with "_net" added, that no cell or net has yet, so that the
# repair can run again on a database that it has already repaired.
proc eco_name {prefix} {
  set block [ord::get_db_block]
  set serial 0
  while {[$block findInst "${prefix}_$serial"] ne "NULL" || [$block findNet "${prefix}_$serial"] ne "NULL"
         || [$block findNet "${prefix}_${serial}_net"] ne "NULL"} {
    incr serial
  }
  return "${prefix}_$serial"
}

# A buffer or delay cell in front of one clock pin, placed at the pin, so that detailed placement
# puts it on the nearest free site. The first versions placed it at the cell's origin, which for
# an SRAM lies 387 to 589 um (along x and y) from its clock pin. In the clean-checkout run of
# commit fd00bbc the first round put a delay cell at the coefficient SRAM's origin, 578 um from its
# clock pin; the second round's view read 0.73 ns of slew on that pin and the latest sink at
# 3.457 ns (0.36 ns later than before the first round), so its skew step found 8,604 pins early
# and added nothing.
proc isolate_clock_pin {pin master name} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set sink [$iterm getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$sink getLocation] x y
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm X] connect $net
}

# Every SRAM clock pin.
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
    }
  }
  return $pins
}

# clock pin slew
# Sign-off allows 150 ps at the typical corner, about 0.21 ns here at the slow one. The freeze run
# had four pins at the end of long tree wires over it, so a register or SRAM clock pin over
# 0.16 ns gets its own buffer next to it (0.17 ns until the clean-checkout run of commit 01e7aff,
# whose view read capacitance 12% low and left one pin at 166 ps typical). Clock gates and the
# divider are left out, since a buffer there would move a whole branch. An SRAM clock pin gets a
# size-16 buffer: with size 4, delay line A's SRAM clock pin went from 3.006 ns to the latest
# sink at 3.129 ns in a trial of the repair from the kept database of that run, and the skew step
# then found 1,085 pins early. A pin whose net is already driven by such a buffer has the buffer
# made size 16 instead of a second buffer in line. This runs before the skew step, which then
# counts the buffers' delay in the latest arrival.
# An SRAM clock pin is buffered only over 0.18 ns (137 ps at typical, by the ratio of 1.31 between
# the slow and typical slew of the divider's clock pin in sign-off's reports of v13). Its buffer
# sits at the end of the long wire that made the slew, so it adds its own delay to the wire's: in
# v13, delay line A's third FIFO SRAM went from 3.006 ns at 0.170 ns of slew to 3.186 ns, the latest
# sink of the chip by 0.13 ns.
proc eco_clock_slew {} {
  set isolated 0
  set strengthened 0
  foreach pin [concat [all_registers -clock_pins] [macro_clock_pins]] {
    set drives_clock 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[llength [get_property $output clocks]] > 0} {
        set drives_clock 1
      }
    }
    set iterm [sta::sta_to_db_pin $pin]
    set on_macro [[[$iterm getInst] getMaster] isBlock]
    set slew [get_property $pin slew_max]
    if {$drives_clock || ![string is double -strict $slew] || $slew <= ($on_macro ? 0.18 : 0.16)} {
      continue
    }
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "NULL" && [string match clock_slew_* [$driver getName]]} {
      if {[[$driver getMaster] getName] ne "sg13g2_buf_16"} {
        $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        incr strengthened
      }
      continue
    }
    set master [expr {$on_macro ? "sg13g2_buf_16" : "sg13g2_buf_4"}]
    isolate_clock_pin $pin $master [eco_name clock_slew]
    incr isolated
  }
  global_connect
  return "$isolated clock pins buffered and $strengthened of their buffers made stronger"
}

# clock skew
# After extraction the tree spread 0.70 ns at the slow corner, against 0.58 ns estimated. Every
# register or SRAM clock pin more than the target ahead of the latest sink gets a delay cell
# (about 0.2 ns), and one more while it stays early. The half-rate divider is clocked early on
# purpose and is no sink here; the clk_half registers are sinks like any other, however early the
# tree stage left them (design review L20).
# the half-rate divider's clock pin
proc half_divider_clock_pin {} {
  set mux [get_cells -hierarchical *u_clocks.u_half_mux.u_cell]
  set select [get_pins -of_objects $mux -filter "lib_pin_name == A0"]
  set driver [get_pins -of_objects [get_nets -of_objects $select] -filter "direction == output"]
  set clock_pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "is_clock==1"]
  if {[llength $driver] != 1 || [llength $clock_pin] != 1} {
    error "eco: no single divider register drives [get_full_name $select]"
  }
  return $clock_pin
}

# register and SRAM clock pins of clk_core and clk_half alone, the divider's left out, and only
# pins that the clock reaches: the SRAMs' BIST clock pins are tied and read -inf
proc skew_sinks {} {
  set divider [get_full_name [half_divider_clock_pin]]
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks {clk_core clk_half}]] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 1 && [lindex $clocks 0] in {clk_core clk_half}
        && [get_full_name $pin] ne $divider} {
      lappend pins $pin
    }
  }
  lappend pins {*}[macro_clock_pins]
  set sinks {}
  foreach pin $pins {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {[string is double -strict $rise] && [string is double -strict $fall]
        && abs($rise) < 1e20 && abs($fall) < 1e20} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc latest_sink {sinks} {
  set latest 0.0
  foreach pin $sinks {
    set latency [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {[string is double -strict $latency] && [string is double -strict $fall] && $latency < 1e20} {
      if {$fall < $latency} {
        set latency [expr {$latency - [get_property [lindex [get_property $pin clocks] 0] period] / 2.0}]
      }
      set latest [expr {max($latest, $latency)}]
    }
  }
  return $latest
}

proc eco_clock_skew {target} {
  set sinks [skew_sinks]
  set latest [latest_sink $sinks]
  set floor [expr {$latest - $target}]
  set early {}
  foreach pin $sinks {
    set latency [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {[string is double -strict $latency] && [string is double -strict $fall]
        && $fall >= $latency && $latency < $floor} {
      lappend early $pin
    }
  }
  # A spread that needs over a thousand delay cells is a tree fault, not a tail: left as it is and
  # reported, since so many cells would take setup from every path that the early pins launch.
  if {[llength $early] > 1000} {
    utl::report [format "eco: %d clock pins are over %.2f ns ahead of the latest sink (%.3f ns); no delay cells added" [llength $early] $target $latest]
    return $latest
  }
  # A delay cell takes about 0.2 ns from every path that the register or SRAM launches, so a pin
  # gets only as many as its worst launched setup slack, less 0.2 ns, allows at 0.2 ns each. The
  # kept database of the clean-checkout run of commit 01e7aff had delay line A's delayed_index, the
  # start of its worst setup path, among the earliest sinks.
  set allowed [dict create]
  foreach pin $early {
    set slack 1e30
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      set pin_slack [get_property $output slack_max]
      if {[string is double -strict $pin_slack]} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
    dict set allowed [get_full_name $pin] [expr {min(3, max(0, int(floor(($slack - 0.2) / 0.2))))}]
  }
  set delayed 0
  set held 0
  foreach pin $early {
    set steps [dict get $allowed [get_full_name $pin]]
    for {set step 0} {$step < 3} {incr step} {
      set latency [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {![string is double -strict $latency] || ![string is double -strict $fall]
          || $fall < $latency || $latency >= $floor} {
        break
      }
      if {$step >= $steps} {
        incr held
        break
      }
      isolate_clock_pin $pin sg13g2_dlygate4sd1_1 [eco_name skew_delay]
      incr delayed
    }
  }
  global_connect
  utl::report [format "eco: %d clock delay cells, latest sink %.3f ns, floor %.3f ns, %d early pins held by their setup slack" \
    $delayed $latest $floor $held]
  return $latest
}

# early pins held by their setup slack
# The skew step gives an early pin only as many delay cells as its launched setup slack allows at
# that time. On the layout of 70edc7c the second round held delay line A's select_index[0] at
# 2.560 ns, 0.04 ns under every other sink, and the round's own sizing then left its launched paths
# 0.892 ns of setup, so that pin alone set the tree's spread over 0.6 ns. In the last step, on the
# extraction of the routed result, a pin still more than the target ahead of the latest sink gets
# one delay cell when its launched paths have 0.4 ns of setup. SRAM pins that the step moves are
# left out of the latest sink, since their arrival changes.
proc eco_held_skew {target} {
  set sinks {}
  foreach pin [skew_sinks] {
    if {[get_full_name $pin] ni $::eco_moved_sram_pins} {
      lappend sinks $pin
    }
  }
  set latest [latest_sink $sinks]
  set floor [expr {$latest - $target}]
  set delayed {}
  foreach pin $sinks {
    set latency [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$fall < $latency || $latency >= $floor} {
      continue
    }
    set slack 1e30
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      set pin_slack [get_property $output slack_max]
      if {[string is double -strict $pin_slack]} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
    if {$slack < 0.4} {
      utl::report [format "eco: %s at %.3f ns stays, its launched setup slack %.3f ns" [get_full_name $pin] $latency $slack]
      continue
    }
    lappend delayed [list $pin $latency $slack]
  }
  foreach entry $delayed {
    lassign $entry pin latency slack
    isolate_clock_pin $pin sg13g2_dlygate4sd1_1 [eco_name held_skew]
    utl::report [format "eco: %s at %.3f ns delayed, floor %.3f ns, launched setup slack %.3f ns" \
      [get_full_name $pin] $latency $floor $slack]
  }
  global_connect
  return [llength $delayed]
}

# useful skew on the last setup misses
# Sizing alone left one multiply lane register of the clean checkout of commit db0280b 0.146 ns
# short of setup. A register whose data pin still misses setup after the second round's sizing
# gets a delay cell on its clock pin (about 0.2 ns), when its launched paths have 0.3 ns of setup
# slack, its data pins 0.15 ns of hold slack, and the pin stays at least 0.05 ns ahead of the latest
# sink, so that the skew does not grow. Hold repair follows.
proc eco_setup_skew {latest} {
  set delayed 0
  set refused 0
  set chosen {}
  # Reading a pin's slack below starts a new search, which frees the paths found here, so only
  # their endpoints and slack are kept.
  set misses [lmap path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -sort_by_slack -slack_max 0.0] {list [get_property $path endpoint] [get_property $path slack]}]
  foreach miss $misses {
    lassign $miss endpoint setup
    set cell [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
    if {[llength $clock_pin] != 1 || [[[[sta::sta_to_db_pin $clock_pin] getInst] getMaster] isBlock]} {
      incr refused
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    set fall [get_property $clock_pin arrival_max_fall]
    if {![string is double -strict $fall] || $fall < $arrival} {
      incr refused
      continue
    }
    set launched 1e30
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack]} {
        set launched [expr {min($launched, $slack)}]
      }
    }
    set hold 1e30
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $input is_clock]} {
        continue
      }
      set slack [get_property $input slack_min]
      if {[string is double -strict $slack]} {
        set hold [expr {min($hold, $slack)}]
      }
    }
    if {![string is double -strict $arrival] || $arrival + 0.25 > $latest || $launched < 0.3 || $hold < 0.15} {
      utl::report [format "eco: %s setup %.3f ns, no clock delay (clock %.3f ns, launched setup %.3f ns, hold %.3f ns)" \
        [get_full_name $endpoint] $setup $arrival $launched $hold]
      incr refused
      continue
    }
    lappend chosen [list [get_full_name $clock_pin] [get_full_name $endpoint] $setup $arrival]
  }

  foreach entry $chosen {
    lassign $entry clock_pin endpoint slack arrival
    isolate_clock_pin [get_pins $clock_pin] sg13g2_dlygate4sd1_1 [eco_name setup_skew]
    utl::report [format "eco: %s setup %.3f ns, clock delayed from %.3f ns" $endpoint $slack $arrival]
    incr delayed
  }
  global_connect
  return "$delayed registers' clocks delayed for setup, $refused refused"
}

# late SRAM clock pins
# A slew buffer at an SRAM clock pin sits at the end of the leaf's long wire and adds its own delay:
# in variant e17, delay line B's second FIFO SRAM reached 3.009 ns behind a leaf at 2.709 ns and its
# buffer, 0.11 ns after the next sink and 0.601 ns after the earliest. Where such a pin is more than
# the target after the earliest sink, its buffer is moved up one level, onto the net that drives
# the leaf buffer, which takes out that buffer's delay (0.307 ns in e17).
proc sta_pin_of {iterm} {
  get_pins [$iterm getName]
}

# largest distance, in microns, from a moved slew buffer to the driver of the net that it joins
set ::eco_sram_reach 400.0
set ::eco_moved_sram_pins {}

proc eco_late_srams {target} {
  set ::eco_moved_sram_pins {}
  set sinks [skew_sinks]
  set latest [latest_sink $sinks]
  set earliest $latest
  foreach pin $sinks {
    set latency [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {[string is double -strict $latency] && [string is double -strict $fall] && $fall >= $latency} {
      set earliest [expr {min($earliest, $latency)}]
    }
  }
  set moves {}
  foreach pin [macro_clock_pins] {
    set latency [get_property $pin arrival_max_rise]
    if {![string is double -strict $latency] || $latency - $earliest <= $target} {
      continue
    }
    set buffer [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$buffer eq "NULL" || ![string match clock_slew_* [[$buffer getInst] getName]]} {
      utl::report [format "eco: %s at %.3f ns has no slew buffer to move" [get_full_name $pin] $latency]
      continue
    }
    set buffer_input [[$buffer getInst] findITerm A]
    set leaf [[$buffer_input getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![string match clkbuf* [[$leaf getInst] getName]]} {
      continue
    }
    set upper [[[$leaf getInst] findITerm A] getNet]

    # The move lays a wire from the upper net to the slew buffer, and every other load of that net
    # carries its delay. On the layout of 70edc7c a slew buffer 832 um from the upper net's driver
    # gained its SRAM 0.004 ns and made the registers behind the net's four leaves 0.047 ns later,
    # the latest sinks of the tree. A buffer further than the reach from that driver stays.
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL"} {
      continue
    }
    lassign [[$buffer getInst] getLocation] buffer_x buffer_y
    lassign [[$upper_driver getInst] getLocation] driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($buffer_x - $driver_x) + abs($buffer_y - $driver_y)}]]
    if {$distance > $::eco_sram_reach} {
      utl::report [format "eco: %s at %.3f ns left, its slew buffer %.0f um from the driver of %s" \
        [get_full_name $pin] $latency $distance [$upper getName]]
      continue
    }

    # the SRAM's clock comes earlier by about the leaf's delay, which its input pins' setup and
    # its outputs' hold must leave room for
    set shift [expr {$latency - [get_property [sta_pin_of [[$leaf getInst] findITerm A]] arrival_max_rise] + 0.1}]
    set room 1e30
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      set direction [get_property $other direction]
      set slack [get_property $other [expr {$direction eq "output" ? "slack_min" : "slack_max"}]]
      if {[string is double -strict $slack] && ![get_property $other is_clock]} {
        set room [expr {min($room, $slack)}]
      }
    }
    if {$room < $shift} {
      utl::report [format "eco: %s at %.3f ns left, since its pins have %.3f ns of slack for a %.3f ns shift" \
        [get_full_name $pin] $latency $room $shift]
      continue
    }
    lappend moves [list $buffer_input $upper [get_full_name $pin] $latency]
    lappend ::eco_moved_sram_pins [get_full_name $pin]
  }
  foreach move $moves {
    lassign $move buffer_input upper name latency
    $buffer_input disconnect
    $buffer_input connect $upper
    utl::report [format "eco: %s at %.3f ns, earliest sink %.3f ns: its slew buffer moved to %s" \
      $name $latency $earliest [$upper getName]]
  }
  return [llength $moves]
}

# test-mode hold at the ADC inputs
# In the test modes the tester drives the ADC pins 0 ns after clk_core's edge at its pad, and
# clk_core reaches their receive registers through the test clock muxes and the ADC trees, up to
# 3.2 ns later at the slow corner. Hold repair cannot judge these paths here: a delay cell that it
# adds splits the pad's extracted net, and the new nets are timed with no wire, so a trial put
# 6.5 ns on the scan chain heads and broke their functional setup by 2.5 ns. Each ADC pin gets a
# chain of delay cells after its pad instead, as many as its worst hold slack against clk_core
# needs at either corner, at the cells' lightly loaded rising delay (0.56 ns slow, 0.24 ns fast,
# read from sign-off's reports) with 0.15 ns to spare, and a buffer that drives the old net. The
# count is held to what the pin's functional setup slack allows, less 0.5 ns, at the falling delay
# of 0.67 ns at the slow corner (a trial that used 0.56 left port B 0.2 ns short), and a pin held
# back is reported. The counts are taken on the extracted wires, before the repairs change any
# data net; the clock steps leave these registers alone, as they have two clocks. Hold repair
# leaves these paths alone. The second round takes cells out of a chain whose pin then misses
# functional setup.
proc adc_ports {} {
  return [get_ports {adc_a_data[*] adc_a_frame adc_b_data[*] adc_b_frame}]
}

# The cells that a pin's worst test-mode hold path against clk_core needs at either corner, and the
# endpoint of the path that needs most.
proc adc_hold_need {port} {
  set cell_delay {slow 0.56 fast 0.24}
  set count 0
  set endpoint ""
  dict for {corner delay} $cell_delay {
    set path [find_timing_paths -from $port -to [get_clocks clk_core] -path_delay min \
      -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $path] == 0} {
      continue
    }
    set slack [get_property [lindex $path 0] slack]
    set need [expr {int(ceil((0.15 - $slack) / $delay))}]
    if {$need > $count || $endpoint eq ""} {
      set count [expr {max($count, $need)}]
      set endpoint [get_property [lindex $path 0] endpoint]
    }
  }
  return [list $count $endpoint]
}

# setup-bound cell count at the slow corner's falling delay, with 0.5 ns to spare
proc cells_allowed {setup_slack} {
  expr {max(0, int(floor(($setup_slack - 0.5) / 0.67)))}
}

proc eco_adc_counts {} {
  set chains {}
  foreach port [adc_ports] {
    set count [lindex [adc_hold_need $port] 0]
    set setup [adc_setup_slack $port]
    set allowed [cells_allowed $setup]
    if {$count > $allowed} {
      utl::report [format "eco: %s needs %d hold delay cells, its setup slack %.3f ns allows %d" \
        [get_name $port] $count $setup $allowed]
      set count $allowed
    }
    if {$count > 0} {
      lappend chains [get_name $port] $count
    }
  }
  return $chains
}

proc adc_setup_slack {port} {
  set path [find_timing_paths -from $port -path_delay max -corner slow -sort_by_slack \
    -group_path_count 1]
  return [get_property [lindex $path 0] slack]
}

proc adc_pad_output {port_name} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] findITerm p2c]
    }
  }
  error "eco: no pad on $port_name"
}

# A chain: the pad's output, then delay cells, then a size-8 buffer that drives the old core net in
# the pad's place. (With a size-4 buffer there, port B's functional setup ended 0.22 ns short at
# the sign-off of the second version; how much of that the buffer caused was not measured.)
proc delay_input {port_name count} {
  insert_at_pad $port_name [concat [lrepeat $count sg13g2_dlygate4sd3_1] sg13g2_buf_8]
}

# Cells in series between a pin's pad and the net that it drove, each placed at the pad.
proc insert_at_pad {port_name masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set p2c [adc_pad_output $port_name]
  set old_net [$p2c getNet]
  set core [$block getCoreArea]
  lassign [$p2c getAvgXY] found x y
  set x [expr {min(max($x, [$core xMin] + 2000), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin] + 2000), [$core yMax] - 2000)}]
  set tag [string map {[ _ ] {}} $port_name]
  set net [odb::dbNet_create $block "[eco_name adc_hold_$tag]_net"]
  $p2c disconnect
  $p2c connect $net
  set last [llength $masters]
  set position 0
  foreach master $masters {
    incr position
    set name [eco_name adc_hold_$tag]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    if {$position < $last} {
      set net [odb::dbNet_create $block "${name}_net"]
    } else {
      set net $old_net
    }
    [$inst findITerm X] connect $net
  }
}

# The first delay cell of a pin's chain is taken out: the pad then drives the second cell's net.
proc shorten_chain {port_name} {
  set p2c [adc_pad_output $port_name]
  set net [$p2c getNet]
  set loads [lsearch -all -inline -not [$net getITerms] $p2c]
  if {[llength $loads] != 1} {
    return 0
  }
  set cell [[lindex $loads 0] getInst]
  if {[[$cell getMaster] getName] ne "sg13g2_dlygate4sd3_1"} {
    return 0
  }
  set next [[$cell findITerm X] getNet]
  $p2c disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $p2c connect $next
  return 1
}

proc eco_trim_adc_chains {} {
  set removed 0
  foreach port [adc_ports] {
    set slack [adc_setup_slack $port]
    if {$slack >= 0.05} {
      continue
    }
    set wanted [expr {int(ceil((0.05 - $slack) / 0.67))}]
    set taken 0
    while {$taken < $wanted && [shorten_chain [get_name $port]]} {
      incr taken
    }
    utl::report [format "eco: %s functional setup %.3f ns, %d of its delay cells taken out" \
      [get_name $port] $slack $taken]
    incr removed $taken
  }
  return $removed
}

# Cells added at the pad end of a pin's chain, in front of its first cell.
proc lengthen_chain {port_name count} {
  insert_at_pad $port_name [lrepeat $count sg13g2_dlygate4sd3_1]
}

# Delay cells in front of one load pin only, each placed at the pin.
proc delay_load_pin {pin count} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]
  for {set i 0} {$i < $count} {incr i} {
    set name [eco_name pin_hold]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$cell findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$cell findITerm X] connect $net
  }
}

# The first round counts the chains before its other steps, and what they do after it can take up
# the margin: in v13, adc_b_data[0] ended 0.021 ns short of hold in the test modes behind a clock
# slew buffer whose new net the count had timed with no wire, and a driver buffer added later on
# its data net. The second round counts again on the extraction of the first round's result and
# lengthens a chain that still falls short, held to the pin's setup slack as before. Where that
# slack refuses the cells, they go in front of the failing path's endpoint alone, held to that
# endpoint's own setup slack. On the four scan inputs that endpoint is the chain head's scan data
# pin, which functional paths do not use. In the second round of v14 (on v13's kept database),
# adc_a_data[0], adc_a_data[1] and adc_b_data[0] each needed one more cell, and their setup slack
# of 1.06, 0.87 and 0.58 ns allowed none at the pad.
proc eco_extend_adc_chains {} {
  unset_path_exceptions -hold -from [adc_ports] -to [get_clocks clk_core]
  set plan {}
  foreach port [adc_ports] {
    lassign [adc_hold_need $port] need endpoint
    if {$need <= 0} {
      continue
    }
    set setup [adc_setup_slack $port]
    set at_pad [expr {min($need, [cells_allowed $setup])}]
    set at_endpoint 0
    if {$need > $at_pad} {
      set endpoint_slack [get_property $endpoint slack_max]
      if {[string is double -strict $endpoint_slack]} {
        set at_endpoint [expr {min($need - $at_pad, [cells_allowed $endpoint_slack])}]
      }
    }
    lappend plan [list [get_name $port] $need $at_pad $endpoint $at_endpoint]
  }
  set_false_path -hold -from [adc_ports] -to [get_clocks clk_core]

  set added 0
  foreach entry $plan {
    lassign $entry port need at_pad endpoint at_endpoint
    if {$at_pad > 0} {
      lengthen_chain $port $at_pad
    }
    if {$at_endpoint > 0} {
      delay_load_pin $endpoint $at_endpoint
    }
    utl::report [format "eco: %s needs %d more hold delay cells, %d added at the pad, %d at %s" \
      $port $need $at_pad $at_endpoint [get_full_name $endpoint]]
    incr added [expr {$at_pad + $at_endpoint}]
  }
  global_connect
  return $added
}

# slew, capacitance and weak drivers on setup paths
# Routed wires left 172 pins over the slow corner's slew limit and 28 over its capacitance limit
# after the first repair run, which sized for setup alone, and slow edges on such nets made the
# worst setup paths. A net gets a stronger driver when it is over 2.0 ns at a load (the slow
# corner's limit is 2.507 ns), over 0.45 ns at an SRAM pin (0.6 ns slow, 0.476 ns typical), or
# over 240 fF (300 fF); when an SRAM output drives it with over 50 fF (the SRAM's limit is 64 fF);
# or when it lies on a path with under 0.1 ns of setup slack and reaches a load at over 0.8 ns
# (the sign-off of the repair's second version kept delay line A's word select 0.64 ns short
# behind size-1 NAND gates on 80 to 180 fF, inside the slew limit). A buffer or inverter below
# size 8 is swapped for its size-8 twin (size 16 above 400 fF), which keeps the net and its
# extracted wires; one already that strong is left as it is, since a buffer next to it only adds
# its own delay (the worst setup path of the clean-checkout run of commit fd00bbc ran through a
# size-16 buffer followed by two repair buffers in line, of size 16 and 8, with 0.10 and 0.19 ns
# of delay). Any other driver gets a buffer at its pin, which then drives the routed wire: size 16
# above 400 fF, size 8 above 150 fF, else size 4. repair_design is not used: it plans
# on wire estimates, and in trials it left 74 pins over the slew limit and split a register's
# fanout onto a size-1 buffer driving 220 fF, which cost the unmixing slot gates 0.6 ns at the
# next extraction, and 1.1 ns after a second round.
proc eco_weak_drivers {} {
  set block [ord::get_db_block]
  set slow_scene [sta::find_scene slow]
  set critical [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -slack_max 0.1 \
                  -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [catch {sta::sta_to_db_pin $pin} iterm]
          || $iterm eq "NULL"} {
        continue
      }
      dict set critical [get_full_name $pin] 1
    }
  }
  set weak_nets {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND} || [llength [$db_net getBTerms]] > 0} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || [llength [get_property [lindex $drivers 0] clocks]] > 0} {
      continue
    }
    set driver [lindex $drivers 0]
    set cap [$net capacitance $slow_scene max]
    set from_macro [[[[sta::sta_to_db_pin $driver] getInst] getMaster] isBlock]
    set on_path [dict exists $critical [get_full_name $driver]]
    set weak [expr {$cap > 0.24e-12 || ($from_macro && $cap > 0.05e-12)}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      set on_macro [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      if {$slew > 2.0 || ([$on_macro isBlock] && $slew > 0.45) || ($on_path && $slew > 0.8)} {
        set weak 1
        break
      }
    }
    if {$weak} {
      lappend weak_nets $driver $cap
    }
  }
  set driver_buffers 0
  set driver_swaps 0
  set driver_strong 0
  foreach {driver cap} $weak_nets {
    set iterm [sta::sta_to_db_pin $driver]
    set net [$iterm getNet]
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size]} {
      set stronger [expr {$cap > 0.4e-12 ? 16 : 8}]
      if {$size < $stronger} {
        $inst swapMaster [[ord::get_db] findMaster "sg13g2_${kind}_$stronger"]
        incr driver_swaps
      } else {
        incr driver_strong
      }
      continue
    }
    set master [expr {$cap > 0.4e-12 ? "sg13g2_buf_16" : $cap > 0.15e-12 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    set name [eco_name drive_buffer]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [$iterm getAvgXY] found x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set short [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm X] connect $net
    incr driver_buffers
  }
  global_connect
  # The new buffers go to legal sites before hold repair: in a trial of commit dbca5d8 the second
  # round's hold repair stopped the run with DRT-0073 (no access point) on the input of a new
  # buffer that still stood where it had been put, at its driver's pin.
  detailed_placement
  utl::report "eco: [dict size $critical] driver pins on setup paths under 0.1 ns,\
 $driver_swaps weak buffers made stronger, $driver_strong left as strong enough,\
 $driver_buffers weak drivers buffered"
  return [expr {$driver_swaps + $driver_buffers}]
}

# The changed nets lose their wires and are routed again, with antenna repair. The router cannot
# read back its own off-grid stubs at SRAM and pad pins (DRT-1010, a non-orthogonal wire), so
# every net on a macro or pad loses its wires too.
proc eco_route {before label antenna_rounds} {
  set block [ord::get_db_block]
  detailed_placement
  check_placement
  global_route -end_incremental
  set after [net_records]
  set rewired 0
  set new_nets 0
  dict for {name pins} $after {
    set net [$block findNet $name]
    set on_macro 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isPad]} {
        set on_macro 1
        break
      }
    }
    if {![dict exists $before $name]} {
      incr new_nets
    } elseif {[dict get $before $name] eq $pins && !$on_macro} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  utl::report "eco: $label, $rewired nets lose their wires, $new_nets nets are new"
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_${label}_drc.rpt \
    -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  set antenna_iterations 0
  while {$antenna_iterations < $antenna_rounds && [check_antennas]} {
    repair_antennas -ratio_margin 20
    detailed_route {*}$route_args
    incr antenna_iterations
  }
}

# New repair cells are placed at a pin, off the rows, and the setup repair's incremental global
# route needs their pins' access: in variant f6 the second round stopped with DRT-0073 on an ADC
# chain cell that stood where it had been put. They are legalized before each setup repair.
proc eco_legalize {} {
  detailed_placement
  check_placement
}
