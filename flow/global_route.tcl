set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# Variant c2 routes up to TopMetal1 (flow/config.mk). The range that the floorplan stage stored
# stops at Metal5 in a database copied from c1, so it is set again here, and TopMetal1 keeps the
# upper layers' share.
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
  set_global_routing_layer_adjustment TopMetal1 0.15
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# closure variants (flow/config.mk)
if {[info exists ::env(CLOSURE_FLOW)] && $::env(CLOSURE_FLOW)} {
  set block [ord::get_db_block]

  # With the fitted wire estimates, global route's repair_design stopped on the test_mode net
  # (RSZ-3006), one of whose loads is the half-rate mux's select pin, dont_touch since the clock
  # tree stage. The select gets a buffer of its own beside the mux, made in odb, so that the
  # repair drives the rest of the net.
  set mux [$block findInst [get_full_name [get_cells -hierarchical *u_clocks.u_half_mux.u_cell]]]
  set select [$mux findITerm S]
  set select_net [$select getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] half_select_buffer]
  set buffered [odb::dbNet_create $block half_select]
  $mux setDoNotTouch 0
  $select disconnect
  [$buffer findITerm A] connect $select_net
  [$buffer findITerm X] connect $buffered
  $select connect $buffered
  $mux setDoNotTouch 1
  $buffer setLocation {*}[$mux getLocation]
  $buffer setPlacementStatus PLACED
  puts "half-rate mux select behind half_select_buffer on [$select_net getName]"
}

# The SRAM pin cells, fixed beside their pins since the floorplan (flow/sram_pin_cells.tcl), are
# checked, and a diode that a repair left on a buffer's input net goes back to its pin's net.
source [file join [file dirname [info script]] sram_pin_cells.tcl]
keep_sram_pin_cells
global_connect
detailed_placement
check_placement

# repair on global-route parasitics
source [file join [file dirname [info script]] global_route_repair.tcl]
