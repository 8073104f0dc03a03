# Wire estimates of the closure variants (LAYER_PARASITICS_FILE), sourced by every stage that loads
# the design.
#
# A fit of the extracted wires of 5,103 routed nets of the clean checkout of commit 47d2908 against
# their routed length per layer gave Metal5 0.177 fF/um against the platform's 0.086 (it runs over
# the SRAMs' own metal and under the TopMetal1 straps), and Metal4 and Metal5 0.87 and 1.06 ohm/um
# against 0.63 and 0.68 (runs record Causes of the routed timing gap). Those three figures are set
# here and the platform's others kept. The clock estimate is the fit, weighted by length squared,
# over the clock nets of 300 um and more of variant f4's routed tree, since a long net's delay grows
# with the square of its length and short nets carry their vias' resistance (runs record The early
# clk_half branch and the clock wire estimate (variant f5)).
#
# TopMetal1, which only variant c2 routes on, takes the technology LEF's figures at its minimum
# width of 1.64 um (0.021 ohm per square; 5.64E-06 pF/um2 and twice 5.08E-05 pF/um of edge), as no
# routed net of this chip had been extracted there when they were set.
#
# The repair after routing and sign-off read the nominal extraction with capacitance 1.12 times at
# the slow corner and 0.88 times at the fast one, so every capacitance here is scaled so.
# Units: kohm and pF per micron.
set wire_layers {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 8.7E-04     1.66454E-04
  Metal5 1.06E-03    1.77E-04
  TopMetal1 1.28E-05 1.11E-04
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} $wire_layers {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 9.47E-04 -capacitance [expr {1.49E-04 * $scale}]
  foreach {via resistance} {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3} {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
}
