Clock tree spread on the f2 placement
=====================================

Variant ``f2`` places with per-layer wire estimates fitted to extraction,
drops the ADC inputs' setup to clk_core in the repair after the tree and
buffers the half-rate mux select. Its data paths are far better than those of
the main flow's clean checkout (variant ``base``), but its clock tree spreads
further: 0.814 ns at the clock tree stage against 0.688 ns, and 0.783 ns
against 0.628 ns on the routed databases before the repair, read with their
extraction. Variant ``f3`` restored the platform's clock wire estimate and
spread 0.819 ns at the tree stage, so the clock estimate is not the cause.
Variant ``f4`` is ``f2`` with the fix below. It was run from a copy of
``f2``'s placement through the clock tree stage and global route at 4
threads.

Unless stated otherwise, the figures are from ``make clock-report`` at the
slow corner on ``4_cts.odb`` with placement estimates and
``constraints/func.sdc``.

Cause
-----

The tree builder splits clk_core into a register tree (clk_core_in_regs) and a
tree for the SRAMs and the clock gates (clk_core_in, the SRAM tree below).
The early end of the band is the same in both variants. It is made of ungated
registers on level-7 nets of the register tree, 13 buffers from the pad
(2.675 ns in ``base``, 2.684 ns in ``f2``). The clk_half
divider sits on the trunk at 0.616 ns in both, and the clk_half registers
land at 2.691 to 2.759 ns (``base``) and 2.710 to 2.757 ns (``f2``), so the
half-rate clock's early tap plays no part. The SRAM clock pins span 2.827 to
3.130 ns and 2.830 to 3.047 ns.

The growth is all at the late end, in one branch. The event_out read gate
clocks 65 sinks (read_q and the lockup latch of scan chain 3) through a read
clock tree of three to four buffers. In ``f2`` these sinks arrive at 3.430 to
3.498 ns, while every other sink arrives by 3.215 ns. Without them the
spread of ``f2`` would be 0.531 ns.

.. list-table::
   :header-rows: 1

   * - variant
     - sink
     - latency (ns)
     - placed at (um)
     - branch
   * - base
     - u_front.u_delay_b.captured[0][55], earliest
     - 2.675
     - (1988, 1098)
     - ungated, clknet_7_88_0 of the register tree, 13 buffers
   * - base
     - u_front.u_delay_b.captured[2][0], latest
     - 3.363
     - (2643, 1684)
     - ungated, clknet_leaf_194 of the register tree, 14 buffers
   * - base
     - u_event_out.read_q[63]
     - 3.200
     - (2117, 2553)
     - read gate on clknet_4_14_1 of the register tree (2.417 ns)
   * - f2
     - u_front.u_lane_a.stage_area[3], earliest
     - 2.684
     - (1678, 1087)
     - ungated, clknet_7_65_0 of the register tree, 13 buffers
   * - f2
     - u_event_out.read_q[63], latest
     - 3.498
     - (2110, 2553)
     - read gate on clknet_7_111_0 of the register tree (2.710 ns)
   * - f2
     - u_unmix.result_abundances[271], latest outside the read branch
     - 3.215
     - (1682, 2020)
     - result gate on clknet_3_3_0 of the SRAM tree (2.061 ns)

The read gate sits at (1825, 2546), under the event_out queue SRAM. The tree
builder joins it to clknet_leaf_42 of the SRAM tree, 293 um away. The clock
tree stage then finds the branch 0.28 ns behind the median and looks for a
tap that much earlier within 250 um, the reach that keeps clock pin slew down.
It did not count the gate's own net, which lies beyond that reach, as a place
to stay, and took the best tap within reach even though it was later. The
stage's log for ``f2`` and the same step in ``f4``, with the stage's own
fitted estimates:

.. code-block:: text

   f2   branch +0.282: u_core.u_event_out.u_read_gate.u_cell/CLK on clknet_7_111_0_clk_core_in_regs, arrival 2.848 for 2.389, 199 um away
   f4   branch +0.282: u_core.u_event_out.u_read_gate.u_cell/CLK on clknet_leaf_42_clk_core_in, arrival 2.643 for 2.389, 293 um away

In the stage's view the move therefore made the branch 0.205 ns later, where
it needed to be 0.28 ns earlier. In ``base`` the same move found clknet_4_14_1, a level-4
buffer at (1863, 2364) 180 um from the gate, and gained a little. The
register tree follows the register placement, and on ``f2``'s placement its
level-4 and level-5 buffers in that quadrant stay south of y = 2190 um (the
nearest, clknet_4_13_1, is at (1731, 2100)). Only level-7 buffers at about
2.71 ns are within reach of the gate there.

Density is not the cause. In a 200 um square around the read gate, cells
cover 0.43 (``base``) and 0.39 (``f2``) of the area left free by the queue
SRAM, and 0.22 around the read registers in both. Around the earliest sinks
the figure is 0.76 to 0.77 in both.

The lateness also set the worst setup path of the repair after the tree in
``f2`` (-0.973 ns at u_charge_out.cc_code[4]/SCD). That scan input follows
read_q[19] through scan_lockup_3_5, which the read clock drives.

Fix
---

``retap`` in ``flow/cts_post.tcl`` keeps the pin's own net as a candidate at
any distance. The pin then moves only to a tap that comes nearer its target,
distance cost included. Of the 167 branch moves in ``f2``'s stage, ``f4``
changes two. The read gate stays on clknet_leaf_42, and one delay line A
buffer gate stays on its own tap at 2.738 ns, 256 um away, instead of one at
2.749 ns, 235 um away. Every other move and the divider's tap are the same.
In the clock report the read gate's clock pin arrives at 2.433 ns with
0.054 ns of slew, against 2.751 ns and 0.100 ns in ``f2``.

``f4`` also carries ``f2``'s fitted clock wire estimate in
``flow/wire_rc.tcl`` (capacitance 1.65E-04 pF/um before corner scaling), which
the ``f3`` trial had replaced with the platform's.

Results
-------

Clock figures are from ``make clock-report`` with placement estimates. The
repair figures are the final lines of each stage's repair, as the flow's
constraints see them with their own estimates, and their TNS is the repair's
endpoint total. The sign-off view is ``make report-timing`` on the
global-route database with ``constraints/func.sdc`` and placement estimates.
Every figure is at the slow corner unless marked fast.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - base
     - f2
     - f4
   * - 4_cts
     - clock spread (ns)
     - 0.688 (fails 0.6)
     - 0.814 (fails)
     - 0.531
   * - 4_cts
     - latest sink (ns)
     - 3.363
     - 3.498
     - 3.215
   * - 4_cts
     - clock spread, fast (ns)
     - 0.526
     - 0.438
     - 0.334
   * - 4_cts
     - event_out read registers (ns)
     - 3.172 to 3.202
     - 3.430 to 3.498
     - 3.090 to 3.158
   * - 4_cts
     - setup after the repair, WNS / TNS (ns)
     - -0.544 / -0.6
     - -0.973 / -1.0
     - -0.621 / -0.6
   * - 4_cts
     - hold after the repair, WNS / TNS (ns)
     - -2.371 / -500.9
     - +0.014 / 0
     - +0.014 / 0
   * - 5_1_grt
     - clock spread (ns)
     - 0.688
     - 0.814
     - 0.547
   * - 5_1_grt
     - setup after the repair, WNS / TNS (ns)
     - -0.562 / -9.0
     - -0.788 / -15.3
     - -0.683 / -14.5
   * - 5_1_grt
     - setup endpoints still failing
     - 44
     - 77
     - 70
   * - 5_1_grt
     - hold after the repair, WNS / TNS (ns)
     - -2.390 / -508.4
     - -0.098 / -2.397
     - -0.098 / -2.383
   * - 5_1_grt
     - overflow
     - 0
     - 0
     - 0
   * - 5_1_grt
     - sign-off view, setup WNS / TNS (ns)
     - -0.222 / -0.222
     - -0.187 / -1.989
     - -0.187 / -1.896
   * - 5_1_grt
     - sign-off view, hold WNS (ns)
     - -0.077
     - +0.152
     - +0.152
   * - 5_1_grt
     - design area (um2)
     - 3,012,967
     - 3,033,325
     - 3,033,278

The latest sinks of ``f4`` are now the unmixing result registers under the
result gate (3.215 ns at the tree stage, 3.231 ns at global route). The
repair after the tree in ``f4`` ends at the same cc_code[4]/SCD as in ``f2``,
0.352 ns better, which is about what the read registers gained. The repair at
global route ends at u_unmix.hold_data[22]/SCD in ``f4``, a scan
input behind the lockup latch of chain 0, while ``f2`` ended at
cc_code[4]/SCD. In the sign-off view both variants end at the same ADC input
path (adc_a_data[1] to u_front.u_rx_a.fifo_word[7][1], -0.187 ns).

Not run
-------

``f4`` was not taken to detailed routing, so neither its extracted tree nor
the repair after routing was measured, and no sign-off ran on it. The fast
corner of the clock report was run at the tree stage only. The repair
figures of ``base`` were read from the logs of the main flow's clean checkout,
and its clock reports and sign-off view were run on that checkout's
databases. The placement density figures count standard-cell area in
200 um squares and were not checked against the placer's own density map.

f4 routed
---------

``make route`` of ``f4`` (4 threads, from its global route) reached the
repair after routing. Its first extraction, before any repair cell, read:

.. code-block:: text

   eco: 65 clock delay cells, latest sink 3.085 ns, floor 2.515 ns, 0 early pins held by their setup slack
   eco: 0 ADC inputs delayed by 0 delay cells
   worst slack max -0.619
   tns max -5.019
   worst slack min -0.007

``make clock-report CLOCK_STAGE=5_2_pre_eco`` on ``5_2_pre_eco.odb`` with that
extraction (``5_2_eco_before.slow.spef`` and ``.fast.spef``):

.. code-block:: text

   group         sinks earliest   latest
   clk_half         20    2.271    2.312
   register      10133    2.432    3.085
   macro            12    2.556    2.942
   FAIL skew             0.814 ns (limit 0.6)
   pass insertion        3.085 ns from the clk_core pad (limit 3.5)
   pass skew             0.476 ns (limit 0.6)       (fast corner)

.. list-table:: Routed, before the repair, slow corner
   :header-rows: 1

   * - figure
     - base (clean checkout of 47d2908)
     - f4
   * - setup WNS / TNS (ns)
     - -2.612 / -48.3
     - -0.619 / -5.0
   * - hold WNS (ns)
     - -2.177
     - -0.007
   * - ADC delay cells the repair needs
     - 166
     - 0
   * - clock skew / insertion, extracted (ns)
     - 0.628 / 2.918
     - 0.814 / 3.085

Setup before the repair is -0.619 ns against the aim of about -0.3 ns, and
hold has no miss, but the extracted tree spreads again. The 20 clk_half registers
come 0.16 ns ahead of the earliest clk_core register and 0.45 ns earlier than
at the tree stage (2.71 to 2.76 ns), while the clk_core registers fell by
about 0.33 ns, and delay line B's delayed_value registers are the latest
(3.085 ns, 88 sinks above 3.0 ns). Without the clk_half registers the spread
would be 0.653 ns. The clk_half branch is balanced at the tree stage on its
estimated wire, which extraction finds much faster.

The repair's first round added the 65 clock delay cells and ended, on its
second extraction, at setup +0.047 ns (TNS 0) and hold +0.068 ns, with the
latest sink at 3.087 ns and no further clock delay cell. Its second round was
stopped during its routing, so ``f4`` has no final database, no extracted
figures after the repair and no sign-off run.
