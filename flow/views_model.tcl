# one corner a session, so that no corner's delays reach another's model
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# functional constraints as sign-off reads them, but for the board drivers
# write_timing_model sets the port delays and loads aside but keeps the driving cells, whose delay
# would then sit inside every arc from a clock or data pin. The integrator's timing adds its own
# driver at each pin, so the model is measured from an ideal edge there.
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The board loads are cleared, as write_timing_model sets them aside while it runs.
set outputs [all_outputs]
set_load 0 $outputs

# The sign-off extraction turns the divider to | when a flat name holds a slash.
set spef [open $::env(VIEW_SPEF)]
set divider /
while {[gets $spef line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $spef
sta::set_path_divider $divider
read_spef $::env(VIEW_SPEF)
sta::set_path_divider /
report_parasitic_annotation

set raw_file $::env(VIEW_LIB).raw
write_timing_model -library_name evp_chip_$corner -cell_name evp_chip $raw_file
set raw [open $raw_file]
set text [read $raw]
close $raw
file delete $raw_file

proc fail {message} {
  puts "views: $message"
  exit 1
}

# load axis of the pad cells' delay tables, which the tool's output arcs use
if {![regexp {lu_table_template\((\w+)\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} \
    $text -> template axis]} {
  fail "no output load table in the model of $corner"
}
set loads [lmap load [split $axis ,] {string trim $load}]

proc pin_block {text name} {
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    fail "no pin $name in the model"
  }
  set depth 0
  foreach match [regexp -all -inline -indices -start $start {[{}]} $text] {
    set index [lindex $match 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } elseif {[incr depth -1] == 0} {
      return [list $start $index]
    }
  }
  fail "pin $name has no end"
}

# clk_core edge of a generated clock edge
set master [sta::find_clock clk_core]
set master_pin [get_full_name [get_property [get_clocks clk_core] sources]]
set period [expr {[$master period] * 1e9}]
proc master_edge {clock edge} {
  global master period
  set phase [expr {fmod(([$clock time $edge] - [$master time rise]) * 1e9 + $period, $period)}]
  if {abs($phase) < 1e-3 || abs($phase - $period) < 1e-3} {
    return rising_edge
  }
  if {abs($phase - ([$master time fall] - [$master time rise]) * 1e9) < 1e-3} {
    return falling_edge
  }
  fail "[get_name $clock] $edge is no clk_core edge"
}

# outputs of generated clocks
# write_timing_model relates an output only to a clock defined on an input port. It leaves out the
# outputs launched by clk_half and relates eo_clk and cc_strobe to themselves. Their arcs are
# related here to the clk_core edge that makes each generated clock edge.
set forwarded {}
set launched {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  set source [get_full_name [get_property $clock sources]]
  if {[get_ports -quiet $source] ne "" && [get_property [get_ports $source] direction] eq "output"} {
    dict set forwarded $source [sta::find_clock [get_name $clock]]
  } else {
    lappend launched [get_name $clock]
  }
}

proc add_tables {name edge tables} {
  global arcs
  set old {}
  if {[dict exists $arcs $name $edge]} {
    set old [dict get $arcs $name $edge]
  }
  dict set arcs $name $edge [concat $old $tables]
}

# A forwarded clock port's own arcs hold its source latency from clk_core over the pad's loads,
# the rising_edge arc for the port's rise and the falling_edge arc for its fall.
set arcs {}
dict for {port clock} $forwarded {
  lassign [pin_block $text $port] start end
  set block [string range $text $start $end]
  foreach {edge own} {rise rising_edge fall falling_edge} {
    set timing [string first "timing_type : $own;" $block]
    if {$timing < 0} {
      fail "no $own arc on $port"
    }
    set tables {}
    foreach kind [list cell_$edge ${edge}_transition] {
      if {![regexp -start $timing "$kind\\(\\w+\\) \\{\[^\}\]*\\}" $block table]} {
        fail "no $kind in the $own arc of $port"
      }
      lappend tables $table
    }
    add_tables $port [master_edge $clock $edge] $tables
  }
}

# The outputs of clk_half are timed at each load of the axis, because the tool builds its tables
# from the pad's Liberty, which a script cannot evaluate. Derates are left out, as the tool does.
unset_timing_derate
set data_ports {}
foreach port $outputs {
  if {![dict exists $forwarded [get_full_name $port]]} {
    lappend data_ports $port
  }
}
set measured {}
foreach load $loads {
  set_load $load $data_ports
  foreach port $data_ports {
    foreach clock $launched {
      foreach edge {rise fall} {
        foreach out {rise fall} {
          set path [find_timing_paths -path_delay max -${edge}_from [get_clocks $clock] -${out}_to $port]
          if {$path eq ""} {
            continue
          }
          set arrival [get_property [lindex [get_property $path points] end] arrival]
          set delay [expr {$arrival - [[sta::find_clock $clock] time $edge] * 1e9}]
          set key [list [get_full_name $port] [master_edge [sta::find_clock $clock] $edge] $out $load]
          set slew [get_property $port slew_max_$out]
          if {![dict exists $measured {*}$key] || [lindex [dict get $measured {*}$key] 0] < $delay} {
            dict set measured {*}$key [list $delay $slew]
          }
        }
      }
    }
  }
}
dict for {name edges} $measured {
  dict for {edge outs} $edges {
    set tables {}
    dict for {out points} $outs {
      if {[dict size $points] != [llength $loads]} {
        fail "$name $out is not timed at every load"
      }
      foreach {kind index} [list cell_$out 0 ${out}_transition 1] {
        set values [lmap load $loads {format %.5f [lindex [dict get $points $load] $index]}]
        lappend tables "$kind\($template\) \{\n          index_1(\"$axis\");\n          values(\"[join $values ,]\");\n        \}"
      }
    }
    add_tables $name $edge $tables
  }
}

# each such output's timing groups replaced, from the last pin in the file to the first
set edits {}
dict for {name edges} $arcs {
  lappend edits [concat [pin_block $text $name] [list $edges]]
}
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  lassign $edit start end edges
  set block [string range $text $start $end]
  set first [string first "timing()" $block]
  set head [string trimright [string range $block 0 [expr {$first < 0 ? [string length $block] - 2 : $first - 1}]]]
  set groups {}
  dict for {edge tables} $edges {
    append groups "\n      timing() \{\n        related_pin : \"$master_pin\";\n        timing_type : $edge;"
    foreach table $tables {
      append groups "\n        $table"
    }
    append groups "\n      \}"
  }
  set text [string replace $text $start $end "$head$groups\n    \}"]
}

# timing groups of each pin in a fixed order
# write_timing_model lists a pin's groups in no fixed order (rst_n's recovery groups came out
# in another order on two builds), and the rebuilt check compares them in order.
proc group_end {text start} {
  set depth 0
  foreach match [regexp -all -inline -indices -start $start {[{}]} $text] {
    set index [lindex $match 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } elseif {[incr depth -1] == 0} {
      return $index
    }
  }
  fail "unbalanced group at $start"
}

proc group_key {group} {
  set related ""
  set type ""
  regexp {related_pin : "([^"]*)"} $group -> related
  regexp {timing_type : (\w+)} $group -> type
  regsub -all {\-?[0-9][0-9.e+-]*} $group "" shape
  return [list $related $type $shape]
}

set pins [lreverse [regexp -all -inline -indices {pin\("[^"]+"\) \{} $text]]
foreach match $pins {
  set start [lindex $match 0]
  set end [group_end $text $start]
  set block [string range $text $start $end]
  set groups {}
  set position 0
  while {[set first [string first "timing() \{" $block $position]] >= 0} {
    set last [group_end $block $first]
    lappend groups [list $first $last]
    set position [expr {$last + 1}]
  }
  if {[llength $groups] < 2} {
    continue
  }
  set texts {}
  set previous ""
  foreach group $groups {
    lassign $group first last
    if {$previous ne "" && [string trim [string range $block $previous+1 $first-1]] ne ""} {
      fail "pin at $start has text between its timing groups"
    }
    lappend texts [string range $block $first $last]
    set previous $last
  }
  set indent [string range $block [string last "\n" $block [lindex $groups 0 0]] [lindex $groups 0 0]-1]
  set sorted [lmap item [lsort -index 0 [lmap group $texts {list [group_key $group] $group}]] {lindex $item 1}]
  set block "[string range $block 0 [lindex $groups 0 0]-1][join $sorted $indent][string range $block [lindex $groups end 1]+1 end]"
  set text [string replace $text $start $end $block]
}

# supplies as pg_pin groups at the pad library's voltages
set volts {}
foreach lib $::env(VIEW_LIBS) {
  set file [open $lib]
  set head [read $file 4000]
  close $file
  foreach {all supply value} [regexp -all -inline {voltage_map \((\w+), ([0-9.]+)\)} $head] {
    dict set volts [string toupper $supply] $value
  }
}
set maps {}
foreach {supply type} {VDD primary_power VSS primary_ground IOVDD primary_power IOVSS primary_ground} {
  if {![dict exists $volts $supply]} {
    fail "no voltage for $supply in the corner's Liberty"
  }
  lassign [pin_block $text $supply] start end
  set text [string replace $text $start $end \
    "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}"]
  append maps "  voltage_map($supply, [dict get $volts $supply]);\n"
}
set start [expr {[string first "\n" $text [string first "library (" $text]] + 1}]
set text "[string range $text 0 $start-1]$maps[string range $text $start end]"

set out [open $::env(VIEW_LIB) w]
puts $out "/* written by make views (flow/views_model.tcl) at corner $corner */"
puts -nonewline $out $text
close $out
puts "views: evp_chip_$corner.lib with [dict size $arcs] outputs related to clk_core"
