===================================================
Layout with the clk_half registers in the skew step
===================================================

The layout of the mended RTL that was signed off at commit 9761bc5 (run
record Layout of the mended RTL) failed the project's clock tree report at
the slow corner, 0.966 ns against the plan's 0.6 ns, and was not one that a
whole make builds: the repair's forwarded charge code step had been run alone
on the routed database of a clean build of fa61691. This record gives the
cause of the skew, the changes of commits 70edc7c and a66d115, and a
clean-checkout build of each.

Cause
-----

A trace of the clk_half tree on that signed-off database, with sign-off's
slow-corner extraction and ``constraints/func.sdc`` in OpenSTA outside the
flow, read:

.. list-table::
   :header-rows: 1

   * - point
     - place (um)
     - arrival (ns)
   * - divider clock pin, on the trunk tap by the clk_core pad
     - (1546, 376)
     - 0.589
   * - half-rate mux output
     - (1557, 372)
     - 1.191
   * - clk_half centre buffer input, over 1.3 mm of wire
     - (1548, 1695)
     - 1.504
   * - south subtree root (charge output)
     - (1410, 886)
     - 1.837
   * - north subtree root (event output, irq)
     - (1671, 2500)
     - 1.932
   * - nine charge output registers (cc_code[0] to [7], strobe_enable)
     - around (1200 to 1610, 880)
     - 2.155 to 2.171
   * - eleven event output registers and irq, each behind two delay cells
       of the repair's skew step
     - around (1200 to 2140, 2530)
     - 2.751 to 2.810

So the whole clk_half branch reached its registers about 0.4 ns ahead of the
earliest clk_core register (2.560 ns), and the repair's skew step delayed the
north subtree's eleven registers into the band but not the south subtree's
nine.

The clock tree stage leaves the branch early. Its log on fa61691 reads
``clk_half registers at 2.606 ns for 2.948``: 0.34 ns ahead of the clk_core
registers' median in the stage's own placement estimate, with the divider
already on the earliest tap of the trunk (``arrival 0.599 for 0.950``), so
no tap could make the branch later, and extraction found its long wires
faster than the estimate, as on variant f4 (run record The early clk_half
branch and the clock wire estimate (variant f5)).

The repair after routing should then take the early registers in, and did
not. Its skew step left out every sink more than 1 ns ahead of the latest
one, a window meant for the divider alone. In the repair's own view the
charge output registers read 2.113 to 2.130 ns, while the latest sink read
3.143 ns in the first round and 3.178 ns in the second, so the window
(below 2.143 and 2.178 ns) held all nine in both rounds. The event output
registers read about 2.25 ns, inside the window, and each took two delay
cells.

Change of 70edc7c
-----------------

Commit 70edc7c leaves the divider out of the skew step by name: its clock pin
is the one that drives the half-rate mux's functional input. Every other
register and SRAM clock pin of clk_core and clk_half is a sink, however
early. With the window gone the SRAMs' BIST clock pins, which are tied and
have no arrival (-inf), came in as sinks in a first trial, so a pin without
a finite arrival is no sink. The same window set the earliest sink of the
late-SRAM step, which now reads the same sinks.

A trial of the first round's skew step alone, on the fa61691 build's
database before the repair (``5_2_pre_eco.odb``) with its first extraction,
took in the nine charge output registers (2.113 to 2.130 ns) and gave each
three delay cells, which took them to 2.708 to 2.728 ns against a floor of
2.573 ns; the step placed 966 delay cells where it had placed 939.

The forwarded charge code step (``flow/eco_outputs.tcl``, design review L19)
had mended cc_code's output hold, which those early registers had set short:
launched 0.6 ns later, cc_code has that much more hold against cc_strobe. The
step is no longer sourced by the flow. Its scripts stay in ``flow/`` and run
at commit 9761bc5.

The Makefile's final database and GDS now depend on ``5_2_route.odb``, so
that a repair step rerun alone is never sealed from an old GDS.

The clock tree stage still leaves the clk_half branch early; variant c1's
repeater stages, which would balance the branch there, are not in the main
flow, and were not built on this RTL.

Build of 70edc7c
----------------

Commit 70edc7c was cloned beside the working tree and built with
``make final`` at the pinned 12 threads from an empty build folder, from
09:29 UTC on 2026-12-25, with no other run on the machine. The run took
2 h 8 min, 1 h 49 min of it in the route stage. Up to the repair after routing
nothing had changed: the clock tree database and the routed database before
the repair (``5_2_pre_eco.odb``) were byte for byte those of the fa61691
build, global route had no overflow (16.25% use) and detailed routing ended
with 0 violations. The repair read, in the flow's extraction:

.. list-table::
   :header-rows: 1

   * - point
     - setup (ns)
     - hold (ns)
   * - before the repair
     - -3.277
     - -2.247
   * - after the first round (966 clock delay cells)
     - +0.152
     - +0.051
   * - after the second round (567 clock delay cells)
     - +0.250
     - +0.029
   * - after the last step
     - +0.249
     - +0.022
   * - after the antenna round (43 diodes)
     - +0.257
     - +0.056

``make sealed-gds``, sign-off's extraction alone (``signoff run --only
parasitics``) and ``make views`` from it followed, then ``make clock-report
CLOCK_STAGE=6_final`` on that extraction:

.. code-block:: text

   group         sinks earliest   latest
   register      10267    2.560    3.168
   macro            12    2.650    3.142
   clk_half         20    2.751    2.849
   FAIL skew             0.607 ns (limit 0.6)
   pass insertion        3.168 ns from the clk_core pad (limit 3.5)
   pass hold_buffers     4.76% of 1480400 um2 in 4486 cells (limit 10%)
   fast corner: skew 0.385 ns, insertion 1.569 ns, all pass

The clk_half registers now lay inside the clk_core band, but the band itself
had widened to 0.607 ns at its two ends:

* The earliest sink, delay line A's ``select_index[0]`` at 2.560 ns, is
  0.04 ns ahead of every other (2.602 ns and later). Its leaf's six other
  pins took delay cells; it was held by its setup slack in the second round,
  and on the final extraction its launched paths had 0.892 ns of setup.
* The latest sinks, delay line B's ``full[0]``, ``full[1]`` and
  ``commit_select`` at 3.167 to 3.168 ns, sit behind leaf 268 of
  ``clknet_7_91__leaf_clk_core_in_regs``, 0.047 ns later than on the fa61691
  layout. The last step had moved the slew buffers of delay line B's
  gen_fifo[1] and gen_fifo[2] SRAM clock pins onto that net, whose driver
  stands at (1987, 1136) um. The gen_fifo[1] buffer, 299 um away, took its
  pin from 3.183 ns (the repair's view) to 2.746 ns; the gen_fifo[2] buffer,
  832 um away at (2271, 1684) um, reached 2.855 ns at its input over the new
  wire, and its pin went from 3.146 ns to 3.142 ns, while the net's four leaf
  buffers came 0.21 ns after its driver.

Change of a66d115
-----------------

Commit a66d115 changes the repair's last step. A late SRAM's slew buffer
moves up the tree only when it stands within 400 um of the driver of the net
that it would join. A sink that is still more than 0.57 ns ahead of the
latest sink (the SRAM pins that the step moves aside) gets one delay cell
when its launched paths have 0.4 ns of setup slack. On the routed database
of the 70edc7c build with its last extraction, the step left the gen_fifo[2]
buffer (798 um from the driver of the net above it there) and delayed
``select_index[0]`` alone (floor 2.598 ns).

Sign-off of the 70edc7c build
-----------------------------

Its views were copied into the build's own checkout (``make views-update``),
and ``signoff run signoff/evp_chip.toml -D variant=base -j 3 --record`` ran
on that build from 12:03, beside the builds below. Its slew item failed at
the slow corner in every mode:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 903 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _179526_/A
           2.526 ns (at most 2.507), _179505_/Y 2.523 ns (at most 2.507)

``_179505_`` is an sg13g2_nand3_1. The flow's extraction had the net over the
limit from the second round on (2.54 ns after it, 2.51 ns after the last
step, 2.53 ns after the antenna round); before the repair the same cell's
other input net was over it (2.81 ns at ``_179526_/B``), and the first round
mended that. The weak-driver step, which buffers a net over 2.0 ns at a load,
runs in the two rounds only, so nothing after the second round read slew.

Change of 46d89ea
-----------------

Commit 46d89ea runs the weak-driver step again in the repair's last step, on
the extraction of the second round's routed result, before the SRAM and
held-pin steps. On the routed database of the 70edc7c build with its last
extraction the step buffered 14 weak drivers and made 9 buffers stronger.
Commit a66d115 was being built from a clean checkout when the slew item
failed; that build was stopped in its detailed route, and commit 46d89ea
was built instead.

Build of 46d89ea
----------------

Commit 46d89ea was cloned beside the working tree and built with
``make final`` at the pinned 12 threads from an empty build folder, from
12:37 UTC, beside the sign-off run of the 70edc7c build until 13:02. The run
took 3 h 5 min, 2 h 40 min of it in the route stage, whose repair routed its last round three times for antenna diodes. The routed database before the repair was again byte for
byte that of the fa61691 build, and the repair's two rounds gave the same
figures as in the 70edc7c build. Its last step read:

.. code-block:: text

   eco: 0 setup misses left
   eco: 0 driver pins on setup paths under 0.1 ns, 9 weak buffers made
        stronger, 101 left as strong enough, 12 weak drivers buffered
   eco: u_core.u_front.u_delay_b.gen_fifo[2].u_fifo_ram.u_macro/A_CLK at
        3.146 ns left, its slew buffer 832 um from the driver of
        clknet_7_91__leaf_clk_core_in_regs
   eco: u_core.u_front.u_delay_b.gen_fifo[1].u_fifo_ram.u_macro/A_CLK at
        3.183 ns, earliest sink 2.562 ns: its slew buffer moved to
        clknet_7_91__leaf_clk_core_in_regs
   eco: u_core.u_front.u_delay_a.select_index[0]$_DFF_PN0_/CLK at 2.562 ns
        delayed, floor 2.567 ns, launched setup slack 1.355 ns

In the flow's extraction the repair read:

.. list-table::
   :header-rows: 1

   * - point
     - setup (ns)
     - hold (ns)
   * - before the repair
     - -3.277
     - -2.247
   * - after the first round
     - +0.152
     - +0.051
   * - after the second round
     - +0.250
     - +0.029
   * - after the last step (routed again: 3,396 nets, 13 new)
     - +0.241
     - +0.040
   * - after the antenna round
     - +0.280
     - +0.051

The antenna round put 38 diodes at gates over 90% of a limit; the router's
check then found 4 nets and 1 net over a limit in two passes, and its repair
added 7 and 1 diodes. Detailed routing ended with 0 violations and no
antenna net, at a design area of 3,082,860 um2.

The make run ended at 15:43. ``make sealed-gds``, sign-off's extraction
alone, ``make views`` and ``make views-update`` followed, and the new Liberty
models were committed (610682d, the LEF and SDC views unchanged). The clock
tree report on that extraction (``make clock-report CLOCK_STAGE=6_final``)
passed at both corners:

.. code-block:: text

   group         sinks earliest   latest
   register      10267    2.600    3.089
   macro            12    2.647    3.147
   clk_half         20    2.751    2.850
   pass skew             0.546 ns (limit 0.6)
   pass insertion        3.147 ns from the clk_core pad (limit 3.5)
   pass hold_buffers     4.76% of 1480726 um2 in 4483 cells (limit 10%)
   fast corner: register 1.194 to 1.460, clk_half 1.229 to 1.277,
   macro 1.242 to 1.532; pass skew 0.338 ns, insertion 1.532 ns,
   hold buffers 4.76%

The latest sink is delay line B's gen_fifo[2] SRAM, whose slew buffer the
last step left where it was; the registers behind ``clknet_7_91`` now end at
3.089 ns or earlier, and the earliest sink is 2.600 ns.

Sign-off of the 46d89ea build
-----------------------------

The build's checkout was moved to commit 610682d (its files already equal to
that commit's), and these ran on the build, each as its own command rather
than through ``make signoff``, so that the extraction above served the views:
from 15:43 the checks beside sign-off (``make antenna-strict``,
``check-floorplan``, ``scan-shift`` and ``four-state`` on ``6_final.odb``,
``check-bonding`` and every bad input), and from 15:56 ``signoff run
signoff/evp_chip.toml -D variant=base -j 12 --record``, then
``make current-density`` on its IR output, ``make views-check`` and their bad
inputs. The verdict lines of the sign-off run (the lock line is left out):

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 403 s
   PASS  slack        63 of 63 items passed, 406 s
   PASS  clocks       24 of 24 items passed, 535 s
   PASS  drc          3 of 3 items passed, 2091 s
   PASS  lvs          24 of 24 items passed, 2108 s
   SIGNOFF PASS evp_chip: 29 passed; not applicable: lock, frozen, levels,
   faults, record

Every other check passed too. Setup was +0.280 ns functional and +0.821 ns in
shift and capture at the slow corner, hold +0.051 ns at the fast corner in
every mode, recovery +0.570 ns, removal +0.427 ns, cc_code's output hold
+0.427 ns at the slow corner without the forwarded charge code step, clock
pin slew at most 102.0 ps, the capture mode's port spread 0.615 ns, and IR
drop 0.670% on VDD and 0.585% on VSS. DRC noted 1,056 Pad.fR markers where a
bond pad meets its I/O cell, not counted, and did not run the kit's extra
rules.

Beside it, the floorplan and scan check (56.9% utilization, four chains of
2,664 registers), the scan shift through all four chains, the four-state
simulation (1,245 samples), the bond wires and every bad input passed. The
stricter antenna deck failed: 10 markers on 5 rules, all at one gate pair of
net1083, where the tie-low cell of delay line B's gen_fifo[2] SRAM holds its
A_BIST_DIN[20] at a cumulative ratio of 204.5 against 200 (Metal2 57.2,
Metal3 146.0). The flow's diode at each SRAM signal input skips inputs that a
tie cell drives (design review L22). After the run the DC current density
passed (worst 0.833 of the limit, a VDD Metal1 rail) and the views'
read-back passed.
