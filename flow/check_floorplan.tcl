set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/config.mk"}]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
}

proc microns {value} { ord::dbu_to_microns $value }

# flow settings, as the flow variant (FLOW_VARIANT, default base) sees them
# A block of flow/config.mk that tests the variant by ifeq or by filter counts only for the
# variants it names. Any other conditional stops the check, since its settings cannot be told.
set variant [expr {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne "" ? $::env(FLOW_VARIANT) : "base"}]
set settings {}
set active {1}
set stream [open $settings_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*ifeq\s+\(\$\(FLOW_VARIANT\),\s*([\w.-]+)\)\s*$} $line -> name]} {
    lappend active [expr {[lindex $active end] && $variant eq $name}]
  } elseif {[regexp {^\s*ifneq\s+\(\$\(filter\s+([\w.\s-]+),\$\(FLOW_VARIANT\)\),\)\s*$} $line -> names]} {
    lappend active [expr {[lindex $active end] && $variant in $names}]
  } elseif {[regexp {^\s*(ifeq|ifneq|ifdef|ifndef|else)\M} $line]} {
    verdict settings 0 "conditional that names no flow variant in $settings_file: $line"
    exit 1
  } elseif {[regexp {^\s*endif\M} $line]} {
    if {[llength $active] < 2} {
      verdict settings 0 "endif without its conditional in $settings_file"
      exit 1
    }
    set active [lrange $active 0 end-1]
  } elseif {[lindex $active end] && [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $stream
if {[llength $active] != 1} {
  verdict settings 0 "conditional without endif in $settings_file"
  exit 1
}
foreach key {CORE_UTIL_TARGET PLACED_UTIL_TARGET MACRO_HALO MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    verdict settings 0 "$key missing from $settings_file"
    exit 1
  }
}

if {![file exists $odb_file]} {
  verdict database 0 "$odb_file not found"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
source flow/pad_order.tcl
if {[info exists ::env(CHECK_PREPARE)]} {
  source $::env(CHECK_PREPARE)
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}

# utilization of the core, scan flops and buffers included and filler cells left out
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
# the routed target on the final database, the placed one before the tree and repair
set target [dict get $settings [expr {[string match *6_final* $odb_file] ? "CORE_UTIL_TARGET" : "PLACED_UTIL_TARGET"}]]
verdict utilization [expr {abs($utilization - $target) <= 3.0}] \
  [format "%.1f%% of %.0f um2 (target %s +-3)" $utilization $core_area $target]

# keep-outs around the macros
set halo [ord::microns_to_dbu [dict get $settings MACRO_HALO]]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend intruders "[$cell getName] near [$macro getName]"
    }
  }
}
verdict keep-outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within [dict get $settings MACRO_HALO] um of [llength $macros] macros [lrange $intruders 0 2]"

# SRAM pin cells: a tie or a diode fixed beside every SRAM signal input (flow/sram_pin_cells.tcl)
source flow/sram_pin_cells.tcl
# A diode that timing-driven placement left on a buffer's input net goes back to its pin's net at
# the global route stage, so here such diodes are counted, not failed.
set pin_cells_ok [expr {![catch {keep_sram_pin_cells 0} pin_cells_message]}]
if {$pin_cells_ok} {
  set pin_cells_message "[llength [sram_pin_inputs]] inputs, each with its own tie or diode fixed within $::sram_pin_cell_reach um; $pin_cells_message diodes on a buffer's input net until global route"
} else {
  set pin_cells_message "$pin_cells_message, see the error above"
}
verdict "SRAM pin cells" $pin_cells_ok $pin_cells_message

# pads on their edges, in order, with a filler between every two
set die [$block getDieArea]
set reach [ord::microns_to_dbu [expr {70 + 70 + 180 + 1}]]
dict for {row names} $pad_edges {
  set places {}
  set misplaced {}
  foreach name $names {
    set box [[find_pad $block $name] getBBox]
    switch $row {
      IO_WEST  { set on_edge [expr {[$box xMin] < [$die xMin] + $reach}]; set along [$box yMin]; set size [$box getDY] }
      IO_EAST  { set on_edge [expr {[$box xMax] > [$die xMax] - $reach}]; set along [$box yMin]; set size [$box getDY] }
      IO_SOUTH { set on_edge [expr {[$box yMin] < [$die yMin] + $reach}]; set along [$box xMin]; set size [$box getDX] }
      IO_NORTH { set on_edge [expr {[$box yMax] > [$die yMax] - $reach}]; set along [$box xMin]; set size [$box getDX] }
    }
    if {!$on_edge} {
      lappend misplaced $name
    }
    lappend places [list $along $size $name]
  }
  set order_ok [expr {[lmap place $places {lindex $place 2}] eq [lmap place [lsort -integer -index 0 $places] {lindex $place 2}]}]
  set abutting {}
  foreach this [lrange $places 0 end-1] next [lrange $places 1 end] {
    if {[lindex $next 0] - [lindex $this 0] - [lindex $this 1] <= 0} {
      lappend abutting "[lindex $this 2]/[lindex $next 2]"
    }
  }
  verdict "pads $row" [expr {$order_ok && ![llength $misplaced] && ![llength $abutting]}] \
    "[llength $names] pads, order [expr {$order_ok ? "as planned" : "wrong"}], off edge: $misplaced, abutting: $abutting"
}

# macro orientations, pins toward their channel
set planned {
  *u_delay_a?gen_fifo*0*u_macro MX   *u_delay_a?gen_fifo*1*u_macro R0
  *u_delay_a?gen_fifo*2*u_macro MX   *u_delay_a?gen_fifo*3*u_macro R0
  *u_delay_b?gen_fifo*0*u_macro R180 *u_delay_b?gen_fifo*1*u_macro MY
  *u_delay_b?gen_fifo*2*u_macro R180 *u_delay_b?gen_fifo*3*u_macro MY
  *u_coef_ram?u_macro MX  *u_feature_ram?u_macro MX  *u_queue_ram?u_macro R0
}
set wrong {}
set matched 0
dict for {pattern orient} $planned {
  foreach macro $macros {
    if {[string match $pattern [$macro getName]]} {
      incr matched
      if {[$macro getOrient] ne $orient} {
        lappend wrong "[$macro getName] [$macro getOrient] (planned $orient)"
      }
    }
  }
}
verdict "macro orientation" [expr {$matched == 11 && [llength $macros] == 11 && ![llength $wrong]}] \
  "$matched of [llength $macros] macros in the plan, wrong: $wrong"

# scan flops
set plain {}
set scan 0
set gates 0
foreach cell $cells {
  set name [[$cell getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan
  } elseif {[string match sg13g2_df* $name]} {
    lappend plain [$cell getName]
  } elseif {[string match sg13g2_*lgcp* $name]} {
    incr gates
  }
}
verdict "scan flops" [expr {$scan > 0 && ![llength $plain]}] \
  "$scan scan flops, $gates clock gates, [llength $plain] plain flops [lrange $plain 0 2]"

# planned scan chain ends
# The chains are stitched after placement. Until then the check holds the
# ends that the plan fixes: four heads on ADC data pads and four scan-out muxes
# on eo_data[0] to eo_data[3], selected by test_mode.
source flow/pad_order.tcl
set heads {adc_a_data[0] adc_a_data[1] adc_b_data[0] adc_b_data[1]}
set missing {}
foreach port $heads {
  set pad [find_pad $block $port]
  if {[[$pad findITerm p2c] getNet] eq "NULL"} {
    lappend missing $port
  }
}
set test_mode_pad [find_pad $block test_mode]

# the net's source, through any buffers and delay cells that the flow added
proc source_instance {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || (![string match sg13g2_buf* [[$driver getMaster] getName]] &&
                              ![string match sg13g2_dlygate* [[$driver getMaster] getName]])} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

for {set k 0} {$k < 4} {incr k} {
  set mux [$block findInst "gen_scan_mux\\\[$k\\\].u_scan_mux.u_cell"]
  set ok 0
  if {$mux ne "NULL"} {
    set pad [find_pad $block "eo_data\[$k\]"]
    set ok [expr {[source_instance [[$pad findITerm c2p] getNet]] eq $mux &&
                  [source_instance [[$mux findITerm S] getNet]] eq $test_mode_pad}]
  }
  if {!$ok} {
    lappend missing "scan_out$k"
  }
}
verdict "scan chain ends" [expr {![llength $missing]}] "heads on $heads, outputs on eo_data\[3:0\], missing: $missing"

# stitched chains, traced from each scan-out mux back to its head pad through buffers and
# lock-up latches
set head_nets {}
foreach port $heads {
  dict set head_nets [[[find_pad $block $port] findITerm p2c] getNet] $port
}
set lengths {}
set broken {}
set chained {}
for {set k 0} {$k < 4} {incr k} {
  set mux [$block findInst "gen_scan_mux\\\[$k\\\].u_scan_mux.u_cell"]
  set net [expr {$mux eq "NULL" ? "NULL" : [[$mux findITerm A1] getNet]}]
  set length 0
  set reached ""
  set last ""
  while {$net ne "NULL" && $length <= [llength $cells]} {
    if {[dict exists $head_nets $net]} {
      set reached [dict get $head_nets $net]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      if {$last eq ""} {
        set last $net
      }
      incr length
      dict set chained $inst 1
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_dllrq* $master]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  lappend lengths $length
  if {$reached ne [lindex $heads $k]} {
    lappend broken "chain $k ($length registers back from eo_data\[$k\])"
  } elseif {$last ne "" && [regexp {\.stage1(\\?\[[0-9]+\\?\])?$} [$last getName]]} {
    lappend broken "chain $k ends on [$last getName]"
  }
}
# registers that make clocks run their scan input from their data input, outside the chains
set outside {}
set loose {}
foreach cell $cells {
  if {![string match sg13g2_sdf* [[$cell getMaster] getName]] || [dict exists $chained $cell]} {
    continue
  }
  set scan_input [[$cell findITerm SCD] getNet]
  if {$scan_input ne "NULL" && $scan_input eq [[$cell findITerm D] getNet]} {
    lappend outside [$cell getName]
  } else {
    lappend loose [$cell getName]
  }
}
set stitched [expr {[tcl::mathop::+ {*}$lengths]}]
set balanced [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 0.01 * $scan}]
verdict "scan chains" [expr {![llength $broken] && ![llength $loose] && [llength $outside] <= 3 && $balanced}] \
  "lengths $lengths, $stitched of $scan scan flops, outside: $outside, broken: $broken [lrange $loose 0 2]"

set scan_enable_net [[[find_pad $block scan_en] findITerm p2c] getNet]
set loose 0
foreach cell $cells {
  if {[string match sg13g2_sdf* [[$cell getMaster] getName]]} {
    set net [[$cell findITerm SCE] getNet]
    if {$net eq "NULL"} {
      incr loose
    }
  }
}
verdict "scan enables" [expr {$loose == 0}] "$loose scan flops with an open SCE"

# routing and supply layers
set top_layer [dict get $settings MAX_ROUTING_LAYER]
verdict "signal layers" [expr {$top_layer eq "Metal5"}] "MAX_ROUTING_LAYER = $top_layer"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict set layers [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
  set layers [dict keys $layers]
  set ok [expr {"TopMetal1" in $layers && "TopMetal2" in $layers && "Metal5" in $layers}]
  verdict "grid $net_name" $ok "on [lsort $layers]"
}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failing checks"
exit [expr {$failures ? 1 : 0}]
