Clean-checkout run with the fixed outline
=========================================

Commit db0280b was cloned beside the working tree and built with
``make signoff NUM_CORES=12`` from an empty build folder, from 03:18 to
05:56: every stage to the sealed GDS, ``signoff run`` with ``--record`` (out
folder ``build/signoff/evp_chip-base`` in that clone), then the project's own
checks and their bad inputs. It is the first full run on the outline fixed
at RTL freeze (core 2328.48 um, die 3054.24 um), with the clk_half divider
beside the clk_core pad buffer (record Fixed outline and the clk_half divider
at the pad) and the repair changes of commits 048634e and db0280b: clk_half's
latency taken again on each extraction, SRAM clock pins buffered only over
0.18 ns of slew, and the ADC chains counted again in the second round.

The sign-off reads ``SIGNOFF FAIL`` with 26 checks passing. LVS, routing,
antenna, IR drop, electrical, hold in every mode and corner and the
project's clock tree, utilization, current density and scan checks pass.
Three sign-off checks fail, each on a small margin.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis to placement
     - 7
     - utilization 52.1% placed, chains of 2631, 2631, 2629 and 2631
   * - clock tree
     - 3.1
     - divider and mux 0.608 ns, clk_half registers at 2.714 ns for 2.914
   * - global route
     - 15.3
     - no overflow, 16.13% usage (Metal2 29.80%, Metal3 26.55%)
   * - detailed route and repair
     - 57.3
     - 23,035 violations after the first pass, none after the last
   * - final report and GDS
     - 4.6
     - 4.69 m of signal wire, 562,962 vias

The repair after routing, from its log:

.. list-table::
   :header-rows: 1

   * - view
     - setup (ns)
     - TNS (ns)
     - hold (ns)
   * - before the repair
     - -2.612
     - -48.294
     - -2.177
   * - after the first round
     - -0.143
     - -0.143
     - +0.047
   * - after the second round and antenna repair
     - -0.146
     - -0.146
     - +0.056

The first round buffered 11 clock pins for slew and put 35 delay cells on
early clock pins (latest sink 2.918 ns), 164 delay cells in the ADC chains,
and stronger drivers on 214 nets. The second round added 11 clock delay cells
and, where the scan inputs' setup slack refused further cells at the pad, one
delay cell before the scan data pin of ``u_rx_a.fifo_word[3][16]`` (for
adc_a_data[1]) and one before that of ``u_rx_b.overflow_toggle`` (for
adc_b_data[0]). Sizing could not close the one multiply lane path that the
first round left short.

Sign-off
--------

.. code-block:: text

   FAIL  slack        62 of 65 items passed, 332 s
           fail setup/func/slow_1p08V_125C: -0.14588 ns (at least 0), u_core.u_unmix.operand_pass$_DFF_P_/Q to u_core.u_unmix.gen_lane[1].u_lane.partial[0][6]$_DFF_P_/D; 1 of 22183 endpoints miss, by 0.1459 ns in all
           fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row evp_chip:slack:hold/shift/fast_1p32V_m40C: remove the row
           fail pending/hold/capture/fast_1p32V_m40C: nothing fails under the pending row evp_chip:slack:hold/capture/fast_1p32V_m40C: remove the row
   FAIL  clocks       22 of 24 items passed, 495 s
           fail port_skew/shift/slow_1p08V_125C/clk_core: 1.223 ns (at most 1.2), u_core.u_spi_regs.irq$_DFF_PN0_/CLK at 3.678, mean 2.455; 5 of 2781 port registers over
   FAIL  drc          3 of 5 items passed, 1935 s
           fail rule/M1Fil.h: 2 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 2400.00) in evp_chip, (2400.00, 2400.00) in evp_chip
           fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 2000.00) in evp_chip
   PASS  lvs          24 of 24 items passed, 2863 s
   SIGNOFF FAIL evp_chip (not signed off): 26 passed; failed: drc, slack, clocks

The test-mode hold at the ADC inputs, open since the first routed run, now
passes (hold +0.056 ns at the fast corner in every mode), so the pending rows
that named it fail as stale. The three misses and their causes:

- Setup, -0.146 ns on one endpoint: a multiply lane's partial product
  register. Its clock pin sat at 2.400 ns against a latest sink of 2.966 ns,
  and the path from ``operand_pass`` is a full multiplier, which sizing alone
  could not shorten by 0.15 ns.
- Port skew in shift and capture, 1.223 ns against 1.2 ns (3% of the 40 ns
  scan clock): in the test modes clk_half is clk_core through the half mux's
  test input, which the tree builder had joined to a leaf of the core tree
  (``clknet_leaf_52_clk_core_in``, 1.818 ns). Behind it the whole clk_half
  tree and a skew delay cell put the irq register at 3.678 ns. With the mux
  now beside the pad, that input is 1.2 ns later in the tree than the
  divider's clock.
- Metal1 and Metal4 density, 21.5% and 23.6% (Metal1) and 24.6% (Metal4) in
  three 800 um windows against 25%, measured on the sealed GDS by the
  project with the deck's window grid (800 um windows at a 400 um step, the
  markers at their centres). Filler cells fill about a third of the larger
  core, and the fill kept every filler cell whole on Metal1, although its
  only metal is the two supply rails. Metal4 carries less routing on the
  larger die, and its sparse first tile left it short.

Other figures: utilization 55.83% (sign-off), IR drop 0.615% on VDD and
0.520% on VSS, power 82.5 mW, 82,635 placed cells of 1,432,520 um2.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan on ``6_final.odb``
     - pass, utilization 55.8% of 5,421,819 um2 (target 56 +-3)
   * - clock tree, extracted, slow corner
     - pass, skew 0.593 ns, insertion 2.966 ns, hold buffers 3.14% of
       1,430,065 um2
   * - clock tree, extracted, fast corner
     - pass, skew 0.347 ns, insertion 1.412 ns
   * - DC current density
     - pass, worst 0.678 of the limit (a VDD Metal1 rail), pad connections
       at most 0.078
   * - scan shift
     - pass, each eo_data output repeats its chain's input 2631, 2631,
       2629 and 2631 cycles later (199 s of simulation)
   * - four-state
     - fails to compile: the bench's defparam names the divider, which the
       script's substitution of delayed flops (size 1 only) no longer
       covered once the clock tree stage made the divider size 2
   * - bad inputs
     - each fails as it must (floorplan and scan five, clock tree, current
       density two, scan shift, four-state on the placed netlist)

The four-state script now substitutes size-2 scan flops as well. Run from the
working tree on this run's ``6_final.odb``, it passes: 1,245 samples at
clk_core edges, none with an unknown control output.

Fixes that followed
-------------------

Each miss has a fix in the repair or the fill, run in variant ``e17`` on
copies of this run's stages and its kept pre-repair database (record Repair
with the test clock at the trunk and the fill between rails):

- the repair delays the clock of a register that still misses setup after
  the second round's sizing, where its hold, launched setup and the latest
  sink allow (commit ae9596f; on this run's repaired database it took the
  partial product register from -0.146 ns to +0.040 ns in the repair's view,
  with hold still +0.056 ns);
- the repair moves the half mux's test input to the trunk beside it
  (commit e5943af);
- the fill places Metal1 between the filler cells' rails and fills Metal4
  like Metal2 and Metal3 (commit 6030a53). On this run's routed GDS sealed
  again with it, ``make sealed-density`` passes the kit's density deck with
  no marker.
