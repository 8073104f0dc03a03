The early clk_half branch and the clock wire estimate (variant f5)
==================================================================

Variant ``f4`` (run record Clock tree spread on the f2 placement) routed with
its clk_half registers 0.16 ns ahead of every clk_core register once
extracted, at 2.27 to 2.31 ns against a clk_core band from 2.43 ns, so that
its extracted spread before the repair read 0.814 ns, and 0.653 ns without
them. Variant ``f5`` is ``f4`` with the two changes below, on the branch
``closure`` (commit 0bcf92b). It was run from a copy of ``f4``'s placement
(``3_place.odb``) at 6 threads, beside the 8-thread release build.

Cause
-----

A probe on ``f4``'s routed database before the repair (``5_2_pre_eco.odb``)
traced one clk_half register and the latest clk_core register from the pad,
once with the extraction (``5_2_eco_before.slow.spef``) and once with
placement estimates at the platform's wire figures (those that the clock
report uses at the tree stage), slow corner, ``constraints/func.sdc``. The
flow's own clock estimate in ``f4`` puts a higher resistance still on these
wires (table below). The largest differences lie on the two long
unbuffered wires that the clock tree stage lays from the pad:

.. list-table::
   :header-rows: 1

   * - stage
     - estimated (ns)
     - extracted (ns)
   * - wire from clkbuf_half_root to clkbuf_half_centre (1,629 um, 1,252 um of it on Metal2)
     - 0.373
     - 0.156
   * - clkbuf_half_centre, driven over that wire
     - 0.312
     - 0.219
   * - clk_core trunk wire from the pad buffer to the register tree's root (1,341 um)
     - 0.275
     - 0.170

The extraction gives the clock nets a resistance per micron that falls with
length, since a short net's vias and pin access weigh most: over ``f4``'s
3,288 clock nets, by routed length,

.. list-table::
   :header-rows: 1

   * - routed length
     - nets
     - resistance (ohm/um)
     - capacitance (fF/um, slow)
   * - under 100 um
     - 659
     - 4.69
     - 0.172
   * - 100 to 300 um
     - 349
     - 2.05
     - 0.167
   * - 300 to 600 um
     - 100
     - 1.42
     - 0.169
   * - 600 to 1,000 um
     - 25
     - 0.96
     - 0.176
   * - 1,000 um and more
     - 31
     - 0.81
     - 0.164

(nets with a routed wire only; lengths from the routed shapes in the
database, resistance and capacitance the sums of each net's extracted
elements). The flow's clock estimate in ``f4``, 2.49 ohm/um and 0.185 fF/um
at the slow corner, fits the short nets, whose wire delay is small, and
overestimates the long ones, whose delay grows with the square of the length.
Even at the platform's figures the error was 0.3 ns on the clk_half branch
and 0.1 ns on the clk_core trunk, so the branch that the tree stage had
balanced on estimates came out early.

Changes
-------

1. The clock wire estimate in ``flow/wire_rc.tcl`` is the fit weighted by
   length squared over the clock nets of 300 um and more: 0.947 ohm/um and
   1.49E-04 pF/um before the corner's scaling.
2. The clock tree stage (``flow/cts_post.tcl``, section clk_half repeaters)
   cuts the wire from the clk_half root buffer to its centre buffer into equal
   stages of sg13g2_buf_16. The divider already sits on the first tap at the
   pad, so no tap can make clk_half later. The stage count, from 0 to 8, that
   lands the clk_half registers' mean nearest the clk_core registers' median
   under ``constraints/func.sdc`` is kept, so that the branch is balanced by
   cells, which estimate as they extract.

The estimate was judged on ``f4``'s routed database before anything was run:
against the extraction, over the 10,319 clk_core and clk_half register clock
pins with extracted arrivals from 1.5 to 4 ns,

.. list-table::
   :header-rows: 1

   * - clock wire estimate
     - mean error (ns)
     - standard deviation of the error (ns)
     - largest error (ns)
   * - the platform's
     - +0.197
     - 0.087
     - 0.521
   * - ``f4``'s fit (2.49 ohm/um)
     - +0.334
     - 0.088
     - 0.655
   * - ``f5``'s fit (0.947 ohm/um)
     - +0.169
     - 0.088
     - 0.589

The new figure halves the mean error of the clock arrivals but leaves the
spread of the error unchanged: it moves every sink alike, so by itself it
cannot narrow the extracted band. The remaining error per sink comes from
each net's own route (layer and detour), which no length-based estimate
carries. The tree builder's own tree came out the same: the clock report at
the tree stage reads clk_core registers from 2.679 to 3.215 ns in ``f5`` and
2.684 to 3.215 ns in ``f4``.

Results before routing
----------------------

Clock figures are from ``make clock-report CLOCK_STAGE=4_cts`` (platform
estimates, as in the f4 record); repair figures are the final lines of each
stage's repair in the flow's own view; the sign-off view is
``make report-timing REPORT_STAGE=5_1_grt`` with ``constraints/func.sdc``
or ``capture.sdc`` and placement estimates. Slow corner unless marked.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - f4
     - f5
   * - 4_cts
     - clk_half repeaters kept
     - none
     - 6 (registers at 2.877 ns for a median of 2.901 ns)
   * - 4_cts
     - clk_half registers (ns)
     - 2.710 to 2.757
     - 2.911 to 2.958
   * - 4_cts
     - clock spread (ns)
     - 0.531
     - 0.536
   * - 4_cts
     - clock spread, fast (ns)
     - 0.334
     - 0.380
   * - 4_cts
     - setup after the repair, WNS / TNS (ns)
     - -0.621 / -0.6
     - -0.472 / -0.5
   * - 4_cts
     - hold after the repair, WNS (ns)
     - +0.014
     - -1.269
   * - 5_1_grt
     - setup after the repair, WNS / TNS (ns)
     - -0.683 / -14.5
     - -0.716 / -21.1
   * - 5_1_grt
     - hold after the repair, WNS (ns)
     - -0.098
     - -0.181
   * - 5_1_grt
     - overflow
     - 0
     - 0
   * - 5_1_grt
     - sign-off view, setup WNS / TNS (ns)
     - -0.187 / -1.896
     - -0.414 / -1.724
   * - 5_1_grt
     - sign-off view, hold WNS (ns)
     - +0.152
     - +0.152
   * - 5_1_grt
     - sign-off view in capture mode, hold WNS (ns)
     - not run
     - -0.222

Three findings from these figures:

* The hold miss that the repair after the tree left in ``f5`` (-1.269 ns) is
  the test-mode reset bypass: rst_n from its pad through the reset mux
  (_176321_ to _176333_) to the SPI registers' RESET_B, a removal check
  against clk_core in the flow's constraints, where test_mode is free. The
  same mux carries the functional reset from u_core_sync, whose recovery
  paths to the SPI registers cross it, so delay cells there cost those paths.
  Read on each variant's tree-stage database with ``f5``'s estimate, ``f4``
  has four delay cells on that path and its worst recovery path through the
  mux at -0.59 ns, while ``f5`` has none there and -0.38 ns. The repair at
  global route then fixed the removal in ``f5``. In the sign-off view at global route the
  recovery path through the mux (u_core_sync to the SPI registers, with two
  of those delay cells) has +0.411 ns.
* The worst setup path in the sign-off view at global route is the ADC A
  input to u_rx_a.fifo_word[1][11] (-0.414 ns, -0.187 ns in ``f4``), whose
  hold delay cells the repair after the tree adds for the test modes.
* In capture mode the sign-off view reads -0.222 ns of hold at
  u_charge_out.cc_code[5], a clk_half register, after ``f5`` made the
  clk_half branch later.

Routed, before the repair
-------------------------

``make route`` of ``f5`` (6 threads, from its global route) ended detailed
routing with 0 violations and reached the repair after routing. Its first
extraction, before any repair cell, read:

.. code-block:: text

   eco: timing before the repair
   worst slack max -0.554
   tns max -6.013
   worst slack min -0.020
   eco: 26 clock delay cells, latest sink 3.093 ns, floor 2.523 ns, 0 early pins held by their setup slack
   eco: adc_a_data[1] needs 1 hold delay cells, its setup slack 0.438 ns allows 0

``make clock-report CLOCK_STAGE=5_2_pre_eco`` on ``5_2_pre_eco.odb`` with that
extraction (``5_2_eco_before.slow.spef`` and ``.fast.spef``):

.. code-block:: text

   group         sinks earliest   latest
   register      10133    2.425    3.093
   macro            12    2.554    2.999
   clk_half         20    2.749    2.794
   FAIL skew             0.668 ns (limit 0.6)
   pass insertion        3.093 ns from the clk_core pad (limit 3.5)
   pass hold_buffers     3.30% of 1434265 um2 in 2897 cells (limit 10%)
   fast corner: register 1.124 to 1.508, macro 1.181 to 1.468, clk_half 1.188 to 1.212

.. list-table:: Routed, before the repair, slow corner
   :header-rows: 1

   * - figure
     - base (clean checkout of 47d2908)
     - f4
     - f5
   * - setup WNS / TNS (ns)
     - -2.612 / -48.3
     - -0.619 / -5.0
     - -0.554 / -6.0
   * - hold WNS (ns)
     - -2.177
     - -0.007
     - -0.020
   * - clock delay cells the repair plans
     - about 650
     - 65
     - 26
   * - ADC delay cells the repair plans
     - 166
     - 0
     - 1 wanted, 0 allowed by its setup slack
   * - clk_half registers, extracted (ns)
     - not read
     - 2.271 to 2.312
     - 2.749 to 2.794
   * - clock skew / insertion, extracted (ns)
     - 0.628 / 2.918
     - 0.814 / 3.085
     - 0.668 / 3.093
   * - clock skew, extracted, fast corner (ns)
     - not read
     - 0.476
     - 0.384

The clk_half registers now sit inside the clk_core band, 0.32 ns after its
earliest register, where ``f4`` had them 0.16 ns ahead of it. The spread that
remains is the register tree's own: from the earliest clk_core registers
(u_unmix, u_delay_a and u_sort registers at 2.425 to 2.437 ns) to delay line
B's delayed_value registers (3.093 ns, 13 sinks from 3.0 ns), as in ``f4``.
That is 0.668 ns against the aim of 0.45 ns, and the repair still plans 26
clock delay cells.

The same probe on ``f5``'s routed database before the repair (extraction
only) traced the latest register, delay line B's delayed_value[15] at
3.093 ns, and the earliest, u_unmix's total[32] at 2.425 ns. Both pass the
same nine buffers from the pad to level 2 of the register tree. Below it the
east branch towards delay line B gains 0.27 ns on its wires and the buffers
that drive them, and its upper-level nets are routed at 2.3 to 2.9 times their
half-perimeter, while the west branch's equal nets route at 1.0 to 1.03
times. Routed lengths from the database's wires, half-perimeter from the
pins' cell centres:

.. list-table::
   :header-rows: 1

   * - net
     - branch
     - pins
     - half-perimeter (um)
     - routed (um)
   * - clknet_2_2_1_clk_core_in_regs
     - east, to delayed_value[15]
     - 2
     - 269
     - 750 (Metal4 264, Metal5 486)
   * - clknet_3_5_0_clk_core_in_regs
     - east
     - 3
     - 295
     - 738
   * - clknet_4_11_0_clk_core_in_regs
     - east
     - 9
     - 427
     - 989
   * - clknet_7_91_0_clk_core_in_regs
     - east
     - 5
     - 324
     - 947
   * - clknet_2_0_1_clk_core_in_regs
     - west, to total[32]
     - 2
     - 261
     - 268
   * - clknet_3_0_0_clk_core_in_regs
     - west
     - 3
     - 191
     - 180
   * - clknet_4_1_0_clk_core_in_regs
     - west
     - 3
     - 326
     - 336

The late end of the band is therefore set by detours of four nets of the
east branch, which the placement estimate cannot see. For the first of them
the cause was read: clknet_2_2_1 joins a tree buffer at (2106, 1370), just
above delay line B's second SRAM (y 1164 to 1356), to one at (2110, 1106) in
the channel between that SRAM and the first (y 881 to 1072). Its straight
path crosses the SRAM 239 um inside its west edge (the stack spans x 1867 to
2651), so the route runs round it. The other three nets' routes were not
read.

After the repair
----------------

The repair after routing of ``f5`` finished both rounds. Its last extraction
(``5_2_eco_after.slow.spef``), in the repair's own view:

.. code-block:: text

   eco: timing first the repair
   worst slack max 0.052
   worst slack min -0.002
   eco: 1 clock delay cells, latest sink 2.986 ns, floor 2.416 ns, 0 early pins held by their setup slack
   eco: 6 ADC delay cells added
   eco: timing after the repair
   worst slack max 0.093
   tns max 0.000
   worst slack min 0.048
   eco: 0 setup misses left

``make clock-report CLOCK_STAGE=5_2_route`` on the repaired database with
that extraction (the flow's extraction, not sign-off's):

.. code-block:: text

   group         sinks earliest   latest
   register      10133    2.425    2.980
   macro            12    2.458    2.822
   clk_half         20    2.737    2.786
   pass skew             0.556 ns (limit 0.6)
   pass insertion        2.980 ns from the clk_core pad (limit 3.5)
   pass hold_buffers     3.73% of 1444536 um2 in 3317 cells (limit 10%)
   fast corner: skew 0.320 ns, insertion 1.428 ns

The cells that the repair changed, counted by instance name and master
between ``5_2_pre_eco.odb`` and ``5_2_route.odb`` (fill cells left out), and
the same count on the release 1.0 build of the main flow:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (main flow)
     - f5
   * - instances before the repair
     - 82,055
     - 84,319
   * - added
     - 779 (410 sg13g2_dlygate4sd3_1, 179 sg13g2_buf_8, 111 diodes, 47 sg13g2_dlygate4sd1_1)
     - 641 (393 sg13g2_dlygate4sd3_1, 103 diodes, 98 sg13g2_buf_8, 27 sg13g2_dlygate4sd1_1)
   * - resized
     - 132
     - 108
   * - share changed
     - 1.11%
     - 0.89%

Sign-off of f5
--------------

``f5``'s routed and repaired database (``5_route.odb``, routed at 6 threads
from commit 0bcf92b) was taken through ``make signoff VARIANT=f5`` at 8
threads on the branch ``closure`` after main was merged into it (commit
1a07e28, whose flow is f5's apart from the antenna gate list, which the
final stage does not read). The final stage, fill and seal ran from there;
nothing before it ran again.

.. code-block:: text

   FAIL  rebuilt      4 of 7 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   SIGNOFF FAIL evp_chip (not signed off): 29 passed; failed: rebuilt;
     not applicable: frozen, levels, faults, record

The rebuilt check compares the views built from this layout with the
committed ones, which are release 1.0's, so it fails on any other layout
(191 Liberty entries differ in each corner). Every other check passed.
Figures that the run wrote (runs/signoff.csv of the branch), against
release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - f5
   * - setup slack (ns)
     - +0.052
     - +0.093
   * - hold slack (ns)
     - +0.056
     - +0.079
   * - cell area (um2)
     - 1,432,670
     - 1,451,390
   * - wire length (um)
     - 4,690,070
     - 4,812,100
   * - power (mW)
     - 82.53
     - 82.10

The project's checks in the same run: ``clock-report`` on sign-off's
extraction read the figures of the repair's own extraction above (slow skew
0.556 ns, insertion 2.980 ns; fast 0.320 ns and 1.428 ns), and check-floorplan,
scan-shift, four-state, check-bonding, current-density and views-check passed,
with each bad-input case failing as it must. The stricter antenna deck
failed:

.. code-block:: text

   (389.620, 1694.030)-(389.750, 1694.770) 200.5 [Metal1 2.4 Metal2 198.1]
     net u_core.delays\[133\], gate u_core.u_front.u_delay_a.gen_entry\[0\].gen_word\[8\].buffer_value\[0\]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
   FAIL 12 markers on 6 rules, 2 gates

Both marked gate shapes belong to that one pin. The antenna gate list of the
main flow names three nets that ``f5`` does not have, and none of the 813
SRAM-input diodes sits on this net. The record Antenna diodes at gates near
the limit takes this up.

In the sign-off view at global route ``f5`` had read -0.222 ns of hold in
capture mode and -0.414 ns of setup on an ADC A input; sign-off's slack check
passed every mode and corner, so the repair after routing closed both.

Not run
-------

``f5`` has no clean-checkout run, so it shows no repeat of its own result.
The probes were run on single databases
with one corner loaded, and the wire-estimate comparison on ``f4``'s routed
database only.
