==============================================
Layout with the SRAM inputs' tie cells fixed
==============================================

The layout of the mended RTL signed off at commit 610682d (the clean-checkout
build of 46d89ea, run record Layout with the clk_half registers in the skew
step) met every target but one of the project's checks beside sign-off: the
stricter antenna deck marked one tie-driven SRAM input (design review L22).
This record gives the cause, the changes of commits c4b70bc and 3f4e13e, and
a clean-checkout build of each.

Cause
-----

The marked gate is A_BIST_DIN[20] of delay line B's gen_fifo[2] SRAM, held
low by its own tie cell (``u_macro_1084``), at a cumulative ratio of 204.5
against 200 (Metal2 57.2, Metal3 146.0). The global route stage puts a diode
at each SRAM signal input that a cell drives, and skips inputs that a tie
cell drives, whose wires are short while the tie stands at its pin.

A read of the stage databases of that build (OpenROAD, outside the flow)
showed the tie cells drifting away from their pins. The pin stands at
x = 2422 um on the SRAM's edge; the tie cell, in the first row outside the
halo, stood at:

.. list-table::
   :header-rows: 1

   * - database
     - tie cell x (um)
     - farthest tie of any tie-driven SRAM input, from its pin (um)
   * - placement (``3_5_place_dp.odb``)
     - 2418
     - 41.5
   * - clock tree (``4_cts.odb``)
     - 2433
     - 115.4
   * - global route (``5_1_grt.odb``)
     - 2490
     - 179.8
   * - final (``6_final.odb``), one row further out
     - 2662
     - 338.7

All 2,325 tie-driven SRAM inputs have a tie cell of their own. Each
legalization after placement (the clock tree's buffers, the SRAM input
diodes, and the repair after routing with its delay cells and diodes) put
new cells at the SRAMs' pin edges, whose rows are the most crowded of the
core, and pushed the ties along those rows. At the end the tie of
A_BIST_DIN[20] stood 285 um from its pin, over a wire that its gate sees
on Metal2 and Metal3 before the tie's diffusion joins it.

Change of c4b70bc
-----------------

Commit c4b70bc fixed (LOCKED) every tie cell that drives an SRAM input at
the start of the clock tree stage, where placement had left them 41.5 um
from their pins at most.

Build of c4b70bc
----------------

Commit c4b70bc was cloned beside the working tree and built with
``make final`` at the pinned 12 threads from an empty build folder, from
17:29 UTC on 2026-12-25, with no other run on the machine. The run took
2 h 20 min, 2 h 2 min of it in the route stage. The clock tree stage read
``clk_half registers at 2.606 ns for 2.951`` and global route had no
overflow (16.23% use). The repair read, in the flow's extraction:

.. list-table::
   :header-rows: 1

   * - point
     - setup (ns)
     - hold (ns)
   * - before the repair
     - -3.737
     - -2.293
   * - after the first round (277 clock delay cells)
     - +0.195
     - +0.041
   * - after the second round
     - +0.195
     - +0.039
   * - after the last step
     - +0.044
     - -0.110
   * - after the antenna round (16 hold buffers, 33 + 14 diodes)
     - +0.017
     - +0.049

The second round's skew step added no cell: it read its latest sink at
3.213 ns, and 3,252 pins lay more than 0.57 ns ahead of it, over the step's
limit of 1,000 for a tree fault. Its log does not name that sink; once the
second round was routed, no sink read later than 3.173 ns (delay line B's
gen_fifo[1] SRAM, behind the slew buffer that the first round gave it), so
the 3.213 ns came from the round's own estimate after its slew step had
buffered three more clock pins. Which pin it was was not read. The last
step then moved the gen_fifo[1] SRAM's slew buffer up the tree and gave one
delay cell to each of 1,339 pins between 2.475 and 2.579 ns; with no hold
repair until the antenna round, hold read -0.110 ns there (the data inputs
of the unmixer's coefficient SRAM, whose clock pin the step had delayed),
and the antenna round's hold repair mended it with 16 buffers.

The repair's antenna rounds ended with one net over a limit in the router's
check: ``net47463``, into A_ADDR[0] of delay line B's gen_fifo[2] SRAM, at
a cumulative ratio of 438 on Metal3 against 200. Its SRAM input diode,
placed at (2263.4, 1691.8) um by the global route stage, stood at
(2323.9, 1706.9) um at the end, and the six diodes that the router's repair
added stood at (2272 to 2276, 1718 to 1730) um, 50 to 60 um from the pin at
(2262.6, 1669.2) um. The pin faces the 70 um channel between the stacked
gen_fifo[2] and gen_fifo[3] SRAMs, whose pin edges hold the ties of both;
fixed there, the ties kept the rows nearest the pins, and the diodes that
came later were legalized further away.

The clock tree report on sign-off's extraction passed at both corners, by
1 ps at the slow one:

.. code-block:: text

   group         sinks earliest   latest
   register      10267    2.562    3.070
   macro            12    2.608    3.162
   clk_half         20    2.611    2.832
   pass skew             0.599 ns (limit 0.6)
   pass insertion        3.162 ns from the clk_core pad (limit 3.5)
   pass hold_buffers     4.83% of 1482278 um2 in 4564 cells (limit 10%)
   fast corner: skew 0.367 ns, insertion 1.528 ns, all pass

The stricter antenna deck failed: 10 markers on 5 rules at A_ADDR[0]
(ratio 483.7: Metal1 0.9, Metal2 47.6, Metal3 435.2). The sign-off run
(``signoff run ... --record``, from 20:02) failed its antenna check on the
same net (``net47463 on Metal3 ... ratio 438.14, at most 200.00``), while
its slack, electrical and clocks checks passed, and was stopped before DRC
and LVS ended. Commit d913a4d took this build's views, which the next
change withdrew.

The build also showed that an SRAM clock pin can take two delay cells at
once in the last step: the coefficient SRAM's A_CLK was reported twice and
reached level 16 of the tree, one level below the other SRAMs' delay-free
pins. The register clock pins that the skew steps read
(``all_registers -clock_pins``) include the SRAMs' clock pins, to which the
steps then add every SRAM clock pin again (design review L23).

Change of 3f4e13e
-----------------

Commit 3f4e13e fixed the same tie cells at the end of the global route
stage instead, once the SRAM input diodes were placed and the stage's
repair legalized. The flow up to the clock tree was again that of 46d89ea,
and the ties stood at most 164.1 um from their pins when they were fixed,
shorter than the 285 um of the marked net.

Build of 3f4e13e
----------------

Commit 3f4e13e was cloned and built in the same way from 20:03 UTC, beside
the sign-off run of the c4b70bc build until 20:14. The clock tree database
was byte for byte that of the 46d89ea build, global route had no overflow
(16.25% use), and the stage log read ``2325 tie cells at SRAM inputs held
in place, the farthest 164.1 um from an SRAM pin``. The repair read, in the
flow's extraction:

.. list-table::
   :header-rows: 1

   * - point
     - setup (ns)
     - hold (ns)
   * - before the repair
     - -3.327
     - -2.267
   * - after the first round (541 clock delay cells)
     - +0.174
     - +0.020
   * - after the second round (its skew step added no cell: 3,061 pins
       more than 0.57 ns ahead of 3.225 ns)
     - +0.224
     - +0.054
   * - after the last step (gen_fifo[1]'s slew buffer moved, 32 pins
       delayed)
     - +0.227
     - +0.053

The last step's five antenna rounds left one net over a limit in the
router's check: ``net47431``, into A_ADDR[1] of the same gen_fifo[2] SRAM,
at a cumulative ratio of 409.1 on Metal3 against 200. The antenna round
that follows then stopped the build at 22:01, after 1 h 58 min: its step
that puts a diode at each gate over 90% of a limit read the router's report
line ``Required ratio:  200.00 (Cumulative area) (VIOLATED)``, a form that
its parser does not know, and stopped with FLW-0087 as it must on an
unparsed line (design review L25). No final database, GDS or sign-off run
came of this build.

Where things stand
------------------

Neither place to fix the tie cells served: fixed, they hold the rows at
the pin edges of the channel between delay line B's stacked gen_fifo[2] and
gen_fifo[3] SRAMs, and the address inputs of gen_fifo[2], whose long wires
come from the logic, lose their diodes' places instead. Left free, as in
46d89ea, the ties drift.

The channel is crowded from placement on. A count of the cells wholly
inside it (784 by 92 um between the two SRAMs, halos included) on the stage
databases of the 46d89ea build, made in OpenROAD outside the flow, read:

.. list-table::
   :header-rows: 1

   * - database
     - logic cells (share of the channel)
     - tie cells
     - diodes
   * - placement
     - 904 (39.4%)
     - 770 (7.7%)
     - 0
   * - global route
     - 1,556 (59.1%)
     - 705 (7.1%)
     - 152 (1.1%)
   * - final
     - 1,662 (62.1%)
     - 649 (6.5%)
     - 162 (1.2%)

The halos take 20 um of the 92, so the rows that cells may use were over
80% full at the end, and the logic that the placer and the repair put there
leaves the ties and diodes little room near the pins. Commit 2212096 takes the flow and the
views back to 46d89ea and 610682d, whose clean build stays the signed-off
layout with the one marked net of design review L22. Not tried: a diode at
the tie-driven inputs whose ties have drifted furthest, placed after the
repair's last legalization; fewer tie cells, one for a run of adjacent pins
that hold the same value; a partial placement blockage over the channel,
so that logic leaves room at the pin edges; or a wider channel between the
stacked SRAMs.
