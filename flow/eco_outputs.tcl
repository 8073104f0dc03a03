# Outside the build: the flow does not source this step. It runs at commit 9761bc5, at the end of
# eco.tcl and alone by make eco-outputs-rerun.
#
# forwarded charge code delay
# cc_strobe leaves on clk_core's falling edge through the clock pad, its register and one buffer,
# and cc_code on clk_half through an output buffer that the weak-driver step may make stronger.
# Sign-off's output hold of cc_code at the slow corner was +0.073 ns on the layout of da4de87 and
# -0.194 ns on that of fa61691 (cc_code[2], 3 of 8 bits under 0, the buffer then a size 8), with at
# least 3.5 ns of output setup left. One delay cell goes in front of the driver of each cc_code pad,
# placed at that driver for detailed placement to legalize, and the changed nets are routed again.
# The repair leaves the forwarded outputs to sign-off, which judges them one corner at a time, so
# the step takes every bit rather than the bits that read short in this session's two corners.
# Sourced with the design loaded and the repair's procedures and constraints in place.
set block [ord::get_db_block]
set before [net_records]
if {![grt::have_routes]} {
  global_route
}
global_route -start_incremental
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delayed 0
foreach pad [$block getInsts] {
  if {![string match {gen_pad_cc_code*u_pad.u_cell} [$pad getName]]} {
    continue
  }
  set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 60 "eco: [$pad getName] has no driver"
  }
  set driver_inst [$driver getInst]
  if {[string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
    set load [$driver_inst findITerm A]
  } else {
    set load [$pad findITerm c2p]
  }
  set net [$load getNet]
  set name "cc_delay_$delayed"
  set cell [odb::dbInst_create $block $delay_master $name]
  set output_net [odb::dbNet_create $block "${name}_out"]
  $load disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output_net
  $load connect $output_net
  $cell setLocation {*}[$driver_inst getLocation]
  $cell setPlacementStatus PLACED
  incr delayed
}
if {$delayed != 8} {
  utl::error FLW 61 "eco: $delayed cc_code pads found, not 8"
}
global_connect
utl::report "eco: $delayed charge code outputs delayed"
eco_route $before outputs 5
eco_extract outputs
