Runs
====

One row per flow run that decided something. Slack figures are at the slow
corner with the functional mode's sign-off constraints. Overflow and DRC
count are empty until a run reaches global and detailed routing. Area is the
design area that OpenROAD reports (standard cells and SRAMs). The rows of
variants f1 to f6 and of the candidate flow name commits on the branches
``closure``, ``adopt`` and ``f6``, which are not in this repository's
history (design review L16); variants c1 and c2 are their changes written
again on main.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, MAC_LANES 4
     - synthesis
     -
     -
     -
     -
     -
     - 1,056,001 cells
     - Trial synthesis and the choice of MAC_LANES
   * - trial synthesis, MAC_LANES 2
     - synthesis
     -
     -
     -
     -
     -
     - 969,173 cells
     - Trial synthesis and the choice of MAC_LANES
   * - testbench, RTL, MAC_LANES 2
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - Testbench on the RTL
   * - first placement, early RTL
     - detailed placement
     - -10.18
     - -2265
     - -0.73
     -
     -
     - 2,892,397
     - Trial netlist through placement
   * - trial netlist, MAC_LANES 2
     - detailed placement
     - -0.17 registers, -1.47 forwarded outputs
     - -17.4
     - -0.73
     -
     -
     - 2,792,657
     - Trial netlist through placement
   * - receiver fix
     - detailed placement
     - -0.47 registers, -1.44 forwarded outputs
     - -19.3
     - -0.73
     -
     -
     - 2,790,723
     - Trial netlist through placement
   * - register read fix
     - detailed placement
     - -0.71 registers, -1.68 forwarded outputs
     - -29.3
     - -0.73
     -
     -
     - 2,808,225
     - Trial netlist through placement
   * - pulse lane fix
     - detailed placement
     - -0.18 registers, -1.80 forwarded outputs
     - -19.2
     - -0.74
     -
     -
     - 2,814,708
     - Trial netlist through placement
   * - clock tree trial on the trial netlist
     - global route
     - -0.54 (irq output)
     - -0.55
     - -0.63
     - 0
     -
     -
     - Clock tree and global route of the trial netlist
   * - clock tree on the last placement, first run
     - clock tree
     - -0.24 (irq output)
     - -0.24
     - -0.61
     -
     -
     -
     - Clock tree and global route of the trial netlist
   * - clock tree on the last placement, final run
     - clock tree
     - -0.24 (irq output)
     - -0.24
     - +0.05
     -
     -
     -
     - Clock tree and global route of the trial netlist
   * - first full pass (variant base)
     - sealed GDS and full sign-off
     - -3.97
     - -97.5
     - -0.074 (fast corner), -2.33 in the test modes
     - 0
     - 0 router markers
     - 3,005,363 routed
     - First full pass
   * - RTL freeze run (variant v2)
     - sealed GDS and full sign-off
     - -3.59
     - -86.3
     - -0.046 (fast corner), -2.34 in the test modes
     - 0
     - 0 router markers
     - 3,022,001 routed
     - RTL freeze run
   * - clean checkout of the freeze (variant base)
     - sealed GDS, full sign-off and own checks
     - -3.59
     - -86.3
     - -0.046 (fast corner), -2.34 in the test modes
     - 0
     - 0 router markers
     - 3,022,001 routed
     - Clean-checkout sign-off pass
   * - post-route repair trial (variant v3)
     - routed repair
     - -2.89 (flow view)
     - -86.6 (flow view)
     - +0.02 (flow view)
     -
     - 0 router markers
     -
     - Post-route repair
   * - post-route repair (variant v4)
     - sealed GDS and full sign-off
     - -0.48
     - -1.26
     - -0.017 (fast corner), -2.34 in the test modes
     - 0
     - 0 router markers
     - 3,030,070 routed
     - Post-route repair
   * - second repair version, trials (variants v5 to v8)
     - routed repair
     - -0.60 to -1.12 (repair's view)
     - -11.2 to -20.4 (repair's view)
     - -0.023 to +0.034 (repair's view)
     -
     - 0 router markers
     -
     - Post-route repair, section Second version
   * - clean checkout of bcd1c4a (variant base)
     - sealed GDS, full sign-off and own checks
     - -1.33
     - -20.4
     - -0.044 (fast corner), -0.044 in the test modes
     - 0
     - 0 router markers
     - 3,035,616 routed
     - Clean-checkout sign-off pass with the repair after routing
   * - repair without repair_design (variant v9)
     - sealed GDS and full sign-off (working tree)
     - -0.64
     - -3.18
     - -0.025 (fast corner), -0.025 in the test modes
     - 0
     - 0 router markers
     - 3,034,152 routed
     - Post-route repair, sections Second version and Sign-off of v9
   * - clean checkout of 01e7aff (variant base)
     - sealed GDS, full sign-off and own checks
     - -0.99
     - -3.88
     - -0.064 (fast corner), -0.064 in the test modes
     - 0
     - 0 router markers
     - 1,439,900 standard cells (sign-off)
     - Clean-checkout run of the repair without repair_design
   * - clean checkout of fd00bbc, two-round repair (variant base)
     - sealed GDS, full sign-off and own checks
     - -0.096
     - -1.172
     - met in functional mode; -0.016 (fast corner) in the test modes
     - 0
     - 0 router markers
     - 1,457,550 standard cells (sign-off)
     - Clean-checkout run of the two-round repair
   * - repair of 16ac378 on the clean checkout's pre-repair database (variant v13)
     - sealed GDS, full sign-off and own checks
     - +0.101 (met)
     - 0
     - met in functional mode; -0.021 (fast corner) in the test modes
     - 0
     - 0 router markers
     - 1,453,160 standard cells (sign-off)
     - Repair with clock cells at their pins and strong drivers left alone
   * - clean checkout of 048634e, outline fixed at 3054.24 um
     - global route (stopped)
     -
     -
     -
     -
     -
     - 52.1% utilization placed
     - Fixed outline and the clk_half divider at the pad
   * - clock tree trials on that placement (variant c15)
     - clock tree
     -
     -
     -
     -
     -
     -
     - Fixed outline and the clk_half divider at the pad
   * - clean checkout of db0280b
     - sealed GDS, full sign-off and own checks
     - -0.146
     - -0.146
     - met in every mode (+0.056, fast corner)
     - 0
     - 0 router markers; 3 density windows in sign-off's DRC
     - 1,432,520 standard cells (sign-off), 55.8% utilization
     - Clean-checkout run with the fixed outline
   * - repair of e5943af on the clean checkout's pre-repair database (variant e17)
     - sealed GDS, full sign-off and own checks
     - -0.033
     - -0.033
     - met in every mode (+0.032, fast corner)
     - 0
     - 0 router markers, DRC clean
     - 1,437,600 standard cells (sign-off), 55.9% utilization
     - Repair with the test clock at the trunk and fill between the rails
   * - last repair step of 51b0ed4 on e17's repaired database (variant e18)
     - sealed GDS, full sign-off and own checks
     - +0.010 (met)
     - 0
     - met in every mode (+0.036, fast corner)
     - 0
     - 0 router markers, DRC clean
     - 1,437,614 standard cells (sign-off), 55.9% utilization
     - Last repair step on the routed database
   * - last repair step of 30f2fa6 on e18's routed database (variant e19)
     - sealed GDS, full sign-off and own checks
     - +0.0097 (met)
     - 0
     - met in every mode (+0.031, fast corner)
     - 0
     - 0 router markers, DRC clean
     - 1,437,620 standard cells (sign-off), 55.9% utilization
     - Last repair step on the routed database
   * - clean checkout of ecaef49
     - sealed GDS, full sign-off and own checks
     - +0.052 (met)
     - 0
     - met in every mode (+0.056, fast corner)
     - 0
     - 0 router markers, DRC clean
     - 1,432,672 standard cells (sign-off), 55.8% utilization
     - Clean-checkout run of the present flow
   * - clean checkout of 47d2908, 8 threads
     - sealed GDS, full sign-off
     - +0.052 (met); -2.612 before the repair
     - 0; -48.3 before the repair
     - met in every mode (+0.056, fast corner); -2.177 before the repair
     - 0
     - 0 router markers, DRC clean
     - 1,432,672 standard cells (sign-off), 55.8% utilization
     - Clean checkout at the pinned thread count
   * - clock tree designs t1 to t7 on 47d2908's placement
     - global route (t7 detailed route stopped)
     - -0.54 to -0.70 after the tree
     -
     -
     - 0
     -
     -
     - Clock tree structure
   * - ADC test-mode hold fix on 47d2908's placement (variant f1)
     - global route
     - -0.562
     - -7.1
     - +0.051 in the flow's view
     - 0
     -
     -
     - Causes of the routed timing gap
   * - f1 with fitted wire estimates, select buffer and SRAM-input diodes (variant f2)
     - detailed route, repair running
     - -0.788 at global route; -0.799 routed before the repair
     - -10.3 at global route; -6.6 before the repair
     - -0.011 before the repair
     - 0
     - 0 router markers before the repair
     -
     - Causes of the routed timing gap
   * - f2 with the platform's clock estimate (variant f3)
     - clock tree
     -
     -
     -
     -
     -
     -
     - Causes of the routed timing gap
   * - re-tap fix on the f2 placement (variant f4)
     - repair after routing, second round stopped
     - -0.683 after global route's repair; -0.619 routed before the repair
     - -14.5 after global route's repair; -5.0 routed before the repair
     - -0.098 after global route's repair; -0.007 routed before the repair
     - 0
     -
     - 3,033,278
     - Clock tree spread on the f2 placement
   * - f4 with clk_half repeaters and a clock estimate fitted to long wires (variant f5)
     - repair after routing, finished (no sign-off)
     - -0.716 after global route's repair; -0.554 routed before the repair; +0.093 after it (flow's extraction)
     - -21.1 after global route's repair; -6.0 routed before the repair; 0 after it
     - -0.181 after global route's repair; -0.020 routed before the repair; +0.048 after it
     - 0
     - 0 router violations before the repair
     -
     - The early clk_half branch and the clock wire estimate (variant f5)
   * - release 1.0 candidate, clean checkout of ebf6c26 (8 threads, diodes at the six gates)
     - sign-off with the release bars (SIGNOFF FAIL on the rebuilt check alone)
     - +0.052
     - 0
     - +0.054
     - 0
     - 0 router markers, DRC clean
     - 1,432,677 um2 of standard cells (sign-off), 55.8% utilization
     - Release 1.0 candidate record
   * - release 1.0, clean checkout of c7dbc32 (8 threads)
     - sign-off with the release bars (SIGNOFF PASS, 31 checks, nothing open)
     - +0.052
     - 0
     - +0.054
     - 0
     - 0 router markers, DRC clean
     - 1,432,677 um2 of standard cells (sign-off), 55.8% utilization
     - Release 1.0 record
   * - f5 through final stage and sign-off (branch closure at 1a07e28, 8 threads)
     - sign-off (SIGNOFF FAIL on the rebuilt check alone) and own checks
     - +0.093
     - 0
     - +0.079
     - 0
     - 0 router markers, DRC clean; stricter antenna deck 1 gate at 200.5
     - 1,451,390 um2 of standard cells (sign-off)
     - The early clk_half branch and the clock wire estimate (variant f5)
   * - f5 with clock nets up to TopMetal1 (variant f6)
     - global route (detailed route stopped, DRT-0155)
     - -0.712 after global route's repair
     - -16.3 after global route's repair
     - +0.054 after global route's repair
     - 0
     -
     -
     - Clock nets on TopMetal1 (variant f6)
   * - f6 with the detailed router's range raised to TopMetal1 (commit 8c53143, 6 threads)
     - repair after routing, second round (stopped, DRT-0073)
     - -0.316 routed before the repair; -0.165 after its first round
     - -0.5 routed before the repair
     - -0.044 routed before the repair; +0.042 after its first round
     - 0
     - 0 router violations before the repair (34 iterations)
     -
     - Clock nets on TopMetal1 (variant f6)
   * - diodes at gates over 90% of an antenna limit on f5's repaired database (variant f5g)
     - antenna step, final stage and stricter deck
     -
     -
     -
     -
     -
     -
     - Antenna diodes at gates near the limit (variant f5g)
   * - candidate flow, clean checkout of branch adopt at 66b9538 (8 threads, f5 with the antenna step)
     - final stage (stopped at landing in seal ring and fill)
     - -0.716 after global route's repair; -0.554 routed before the repair; +0.093 after it (flow's extraction)
     - -21.1 after global route's repair; -6.0 routed before the repair; 0 after it
     - -0.181 after global route's repair; -0.020 routed before the repair; +0.048 after it
     - 0
     - 0 router violations and 0 antenna nets after the antenna step
     -
     - Clean checkout of the candidate flow (branch adopt)
   * - c1, the closure changes written again on main (commit 70b205b, 8 threads)
     - route stage with the repair and antenna step, final stage started (stopped at landing)
     - -0.989 after global route's repair; -0.376 routed before the repair; +0.021 after the repair and antenna step (flow's extraction)
     - -35.1 after global route's repair; -1.6 routed before the repair; 0 after the repair
     - +0.050 after global route's repair; -0.022 routed before the repair; +0.067 after the repair and antenna step
     - 0
     - 0 router violations, 0 antenna nets; repair changed 0.65% of the instances
     -
     - Closure variants on main (c1 and c2)
   * - c1 at 12 threads, second clone of 70b205b
     - routed database before the repair (stopped there)
     -
     -
     -
     - 0
     - 0 router violations
     -
     - Closure variants on main (c1 and c2), section Thread count
   * - c2, c1's tree with every net up to TopMetal1 (4 threads)
     - global route (detailed route stopped in its first iteration)
     - -0.893 after global route's repair; -0.054 in the sign-off view
     - -27.1 after global route's repair
     - +0.050 after global route's repair; +0.049 in the sign-off view
     - 0
     -
     -
     - Closure variants on main (c1 and c2)
   * - mended RTL, clean checkout of b036f67 (12 threads)
     - global route (stopped by hand in its hold repair)
     -
     -
     -
     -
     -
     -
     - Layout of the mended RTL
   * - mended RTL, clean checkout of feae4c5 (12 threads)
     - global route (GRT-0116 in the incremental route after its repair)
     - -0.392 after global route's repair
     - -5.7 after global route's repair
     -
     - congestion in the incremental route; 0 in a whole route of the same placement
     -
     -
     - Layout of the mended RTL
   * - mended RTL, clean checkout of 4bb90b1 (12 threads)
     - global route (EST-0104 at the repair in the stage's last step)
     -
     -
     -
     - 0 before the repair
     -
     -
     - Layout of the mended RTL
   * - mended RTL, clean checkout of da4de87 (12 threads)
     - sign-off: SIGNOFF FAIL (slack, clocks and rebuilt failed; DRC and LVS passed)
     - -0.253 after global route's repair; -2.152 routed before the repair; -0.565 after the repair's second round, -0.623 after its last step and antenna step (flow's extraction)
     - -3.1 after global route's repair
     - -2.594 after global route's repair (ADC inputs, left to the repair after routing); -2.092 routed before the repair; +0.089 after the second round, -0.048 after the antenna step
     - 0
     - 0 router violations and 0 antenna nets after the antenna step (33 diodes)
     -
     - Layout of the mended RTL
   * - mended RTL, clean checkout of fa61691 (12 threads)
     - sign-off: SIGNOFF FAIL (slack: cc_code output hold at the slow corner, -0.194 ns; DRC and LVS passed)
     - -0.385 after global route's repair; -3.277 routed before the repair; +0.256 after the second round, +0.149 after the antenna round (flow's extraction); +0.149 at sign-off
     - -7.8 after global route's repair
     - -2.717 after global route's repair (ADC inputs, left to the repair after routing); -2.247 routed before the repair; +0.064 after the antenna round; -0.194 at sign-off (output hold)
     - 0
     - 0 router violations and 0 antenna nets after the antenna round (47 diodes)
     - 3,081,907
     - Layout of the mended RTL
   * - the same build with the forwarded charge code step of 9761bc5 (make eco-outputs-rerun)
     - sign-off: SIGNOFF PASS (29 passed, DRC and LVS among them)
     - +0.200 (flow's extraction); +0.200 at sign-off
     -
     - +0.064 (flow's extraction); +0.064 (every mode); cc_code output hold +0.361 at sign-off
     -
     - 0 router violations and 0 antenna nets
     - 3,082,038
     - Layout of the mended RTL
   * - mended RTL, clean checkout of 70edc7c (12 threads)
     - sign-off: SIGNOFF FAIL (electrical: slew of one net at the slow corner, 2.526 ns against 2.507 ns; DRC and LVS passed); clock tree report 0.607 ns of slow-corner skew
     - -3.277 routed before the repair; +0.250 after the second round, +0.257 after the antenna round (flow's extraction); +0.257 at sign-off
     -
     - -2.247 routed before the repair; +0.056 after the antenna round; +0.056 at sign-off; cc_code output hold +0.425 at sign-off
     - 0
     - 0 router violations and 0 antenna nets after the antenna round (43 diodes)
     - 3,082,375
     - Layout with the clk_half registers in the skew step
   * - mended RTL, clean checkout of a66d115 (12 threads)
     - detailed route (stopped by hand for the slew fix of 46d89ea)
     -
     -
     -
     -
     -
     -
     - Layout with the clk_half registers in the skew step
   * - mended RTL, clean checkout of 46d89ea (12 threads)
     - sign-off: SIGNOFF PASS (29 passed, DRC and LVS among them); clock tree report passes at both corners (0.546 ns slow); the stricter antenna deck marks one net
     - -3.277 routed before the repair; +0.241 after the last step, +0.280 after the antenna round (flow's extraction); +0.280 at sign-off
     -
     - -2.247 routed before the repair; +0.051 after the antenna round; +0.051 at sign-off (every mode); cc_code output hold +0.427 at sign-off
     - 0
     - 0 router violations and 0 antenna nets after the antenna round (38 + 8 diodes)
     - 3,082,860
     - Layout with the clk_half registers in the skew step
   * - mended RTL, clean checkout of c4b70bc (12 threads)
     - sign-off stopped after its antenna check failed on one SRAM address input (ratio 438.14 against 200; slack, electrical and clocks passed); the stricter antenna deck marks the same gate; clock tree report passes at both corners (0.599 ns slow)
     - -3.737 routed before the repair; +0.044 after the last step, +0.017 after the antenna round (flow's extraction)
     -
     - -2.293 routed before the repair; -0.110 after the last step, +0.049 after the antenna round (flow's extraction)
     - 0
     - 0 router violations; 1 antenna net left after five repair rounds (33 + 14 diodes in the antenna round)
     - 3,085,042
     - Layout with the SRAM inputs' tie cells fixed
   * - mended RTL, clean checkout of 3f4e13e (12 threads)
     - detailed route: stopped in the repair's antenna round by FLW-0087, an antenna report line marked VIOLATED that the diode step cannot parse (design review L25)
     - -3.327 routed before the repair; +0.224 after the second round, +0.227 after the last step (flow's extraction)
     -
     - -2.267 routed before the repair; +0.053 after the last step (flow's extraction)
     - 0
     - 1 antenna net left after the last step's five repair rounds (SRAM address input, ratio 409.1)
     -
     - Layout with the SRAM inputs' tie cells fixed
   * - mended RTL, clean checkout of 38d14b4 (12 threads), TopMetal2 ring rails 5.0 um apart
     - sign-off: SIGNOFF PASS (29 passed, DRC with the own TM2.bR deck and LVS among them); clock tree report passes at both corners (0.546 ns slow); the stricter antenna deck marks one net, as on 46d89ea
     - -3.277 routed before the repair; +0.241 after the last step, +0.280 after the antenna round (flow's extraction); +0.280 at sign-off
     -
     - -2.247 routed before the repair; +0.051 after the antenna round; +0.051 at sign-off (every mode); cc_code output hold +0.427 at sign-off
     - 0
     - 0 router violations and 0 antenna nets after the antenna round (38 + 8 diodes)
     - 3,082,860
     - Layout with the TopMetal2 ring rails 5 um apart
   * - mended RTL, clean checkout of da42ecd (12 threads), SRAM pin cells fixed from the floorplan
     - sign-off: SIGNOFF PASS (29 passed, DRC with the own TM2.bR deck and LVS among them); clock tree report passes at both corners (0.565 ns slow); the stricter antenna deck marks nothing
     - -3.124 routed before the repair; +0.039 after the last step, +0.040 after the antenna round (flow's extraction); +0.040 at sign-off
     -
     - -2.313 routed before the repair; +0.068 after the antenna round; +0.068 at sign-off (every mode); cc_code output hold +0.130 at sign-off
     - 0
     - 0 router violations and 0 antenna nets after the antenna round (40 + 5 diodes)
     - 3,056,331
     - Layout with the SRAM pin cells
