===============================
Layout with the SRAM pin cells
===============================

On the layout of the 38d14b4 build (run record Layout with the TopMetal2 ring
rails 5 um apart) the stricter antenna deck marked one tie-driven SRAM input
(design review L22). This record gives the change of commits 53e7d8a and
da42ecd, which fix a cell of its own beside every SRAM signal input from the
floorplan on, the step parser's mend of the same commit (design review L25),
and a clean-checkout build of da42ecd with its sign-off.

Cause
-----

The stricter deck credits a gate with a diffusion only where the diffusion
joins the gate's net at the same metal or below. An SRAM input pin lies on
Metal2 at the macro's edge, so its gate needs its driver's or a diode's
diffusion within a short Metal2 run. The flow left both to the placer: the
tie cells that repair_tie_fanout gives each constant input, and the diodes
that the global route stage put at the other inputs. A read of the 38d14b4
build's databases (OpenROAD, outside the flow) measured, for the 11 SRAMs,
the distance from each input pin to its tie cell or to the nearest diode on
its net:

.. list-table::
   :header-rows: 1

   * - database
     - ties over 40 um from their pin
     - diodes over 40 um from their pin
   * - placement (``3_5_place_dp.odb``)
     - 1
     - (no diodes yet)
   * - global route (``5_1_grt.odb``)
     - 528
     - 188
   * - final (``6_final.odb``)
     - 747 (farthest 338.7 um)
     - 299 (farthest 319.9 um)

Each legalization after placement put new cells in the channels between the
SRAMs, whose pin edges face each other there, and pushed ties and diodes
along the rows. The two earlier attempts fixed the ties alone, after they
had moved, and the diodes that came later found the sites at their pins
taken (run record Layout with the SRAM inputs' tie cells fixed).

Change of 53e7d8a and da42ecd
-----------------------------

``flow/sram_pin_cells.tcl`` runs after the power grid (``POST_PDN_TCL``,
``flow/post_pdn.tcl``), before global placement. Every SRAM signal input but
the clock pins A_CLK and B_CLK gets a cell of its own: the input's own tie
cell for a constant input, the BIST clock pins among them, and a new
sg13g2_antennanp diode for any other. Inputs are taken in the order of their
pins along the edge; each cell takes the free run of sites nearest its pin in
the first four rows wholly outside the macro's 10 um halo, on none of the
sites of a macro, its halo, a placement blockage or another pin cell, and is
fixed there (FIRM), so that no legalization moves it. A cell more than 40 um
from its pin stops the run. The global route stage's diodes at the SRAM
inputs are gone.

A buffer that a repair puts in front of an SRAM input leaves the input's
diode on the buffer's input net. The global route stage, before its repair,
and the repair after routing, after its last hold repair and before its
near-limit diodes, check every pin cell (fixed, within 40 um, a tie driving
its one pin) and move such a diode to its pin's net. Commit da42ecd makes
the 40 um reach a global variable, since the floorplan stage sources
``flow/post_pdn.tcl`` inside a procedure; the first clean build of 53e7d8a
stopped there.

Run outside the flow on the floorplan database of the 38d14b4 build, the
step placed 2,325 ties and 813 diodes (the count of that build's global
route stage diodes), the farthest 20.9 um from its pin. The floorplan check gains the verdict SRAM pin cells (commit
541fd59), which fails on a tie moved 100 um and fixed there (FLW-0129 at
114.8 um) and on a diode left free to move (FLW-0128); both bad inputs are in
``make check-floorplan-bad``. It counts, and does not fail, the diodes that
still sit on a buffer's input net before global route.

The near-limit diode step's parser (``flow/antenna_gates.tcl``) takes a
required-ratio line that ends in ``(VIOLATED)``. A run outside the flow on
the final database of the build below fed the step a report with one such
line: it put a diode at that gate, where the step of commit 594d041 stopped
with FLW-0087.

Build of da42ecd
----------------

Commit da42ecd was cloned beside the working tree and built with
``make final`` at the pinned 12 threads from an empty build folder, from
22:21 UTC on 2026-12-26 to 00:25 on 2026-12-27 (2 h 4 min), with no other
flow run on the machine. The floorplan stage reported ``SRAM pin cells:
2325 ties and 813 diodes fixed beside their pins, the farthest 20.9 um
away``. Timing-driven global placement left 86 diodes on a buffer's input
net, and the global route stage moved 674 to their pin's net, most of them
behind the clock tree stage's hold buffers. Global route had no overflow
(16.44% use; 16.25% on 38d14b4); its repair ended at -0.674 ns setup in its
estimate, at cc_code[4]'s scan data input (-0.385 ns on 38d14b4). In the
flow's extraction:

.. list-table::
   :header-rows: 1

   * - point
     - setup (ns)
     - hold (ns)
   * - before the repair
     - -3.124
     - -2.313
   * - after the first round (34 clock delay cells)
     - -0.027
     - +0.084
   * - after the second round (2 registers' clocks delayed)
     - -0.030
     - +0.076
   * - after the last step (5 registers' clocks delayed; 3,613 nets routed again, 11 new)
     - +0.039
     - +0.069
   * - after the antenna round (40 diodes, then 5)
     - +0.040
     - +0.068

The first round's skew step added 34 delay cells where the 38d14b4 build's
added 966, and the setup margin at the end is 0.24 ns thinner. Detailed
routing ended with 0 violations and no antenna net, the end of the repair
read ``SRAM pin cells: 3138 in place, the farthest 20.9 um from its pin; 0
diodes moved to their pin's net``, and the design area is 3,056,331 um2
(3,082,860 on 38d14b4). The same read of ``6_final.odb`` as above found no
tie and no diode over 40 um from its pin; the farthest stood 20.6 and
20.9 um away.

``make sealed-gds``, ``make topmetal2-wide`` on the sealed GDS
(``PASS TM2.bR: no marker``), sign-off's extraction alone, ``make views``
and ``make views-update`` followed; the Liberty models changed and were
committed (ec40672), the LEF and SDC views unchanged. The clock tree report
on that extraction (``make clock-report CLOCK_STAGE=6_final``) passed at
both corners:

.. code-block:: text

   group         sinks earliest   latest
   register      10267    2.339    2.903
   clk_half         20    2.369    2.550
   macro            12    2.489    2.855
   pass skew             0.565 ns (limit 0.6)
   pass insertion        2.903 ns from the clk_core pad (limit 3.5)
   pass hold_buffers     3.06% of 1454242 um2 in 2719 cells (limit 10%)
   fast corner: clk_half 1.028 to 1.114, register 1.044 to 1.355,
   macro 1.109 to 1.329; pass skew 0.327 ns, insertion 1.355 ns,
   hold buffers 3.06%

Sign-off of the da42ecd build
-----------------------------

The build's checkout was moved to commit ec40672, which adds to da42ecd the
floorplan check's verdict of 541fd59 and the build's views, and these ran on
the build, each as its own command, so that the extraction above served the
views: from 00:26 UTC the checks beside sign-off (``make antenna-strict``,
``check-floorplan``, ``scan-shift`` and ``four-state`` on ``6_final.odb``,
``check-bonding`` and every bad input), and from 00:37 ``signoff run
signoff/evp_chip.toml -D variant=base -j 12 --record``, which ended at 01:24,
then ``make current-density`` on its IR output, ``make views-check`` and
their bad inputs. The verdict lines of the sign-off run's layout checks
(the lock line is left out):

.. code-block:: text

   PASS  placement    3 of 3 items passed, 220 s
   PASS  antenna      1 of 1 items passed, 266 s
   PASS  electrical   28 of 28 items passed, 439 s
   PASS  slack        63 of 63 items passed, 473 s
   PASS  clocks       24 of 24 items passed, 603 s
   PASS  routing      6 of 6 items passed, 898 s
   PASS  ir           2 of 2 items passed, 1094 s
   PASS  drc          4 of 4 items passed, 2169 s
   PASS  lvs          24 of 24 items passed, 2829 s
   SIGNOFF PASS evp_chip: 29 passed; not applicable: lock, frozen, levels,
   faults, record

The drc check's items are the own deck (``own/topmetal2_wide``, no marker),
the GDS against the database (wires and cells) and the kit's deck (591
KLayout rules with density). It noted 1,056 Pad.fR markers where a bond pad
meets its I/O cell, not counted, and did not run the kit's extra rules.
Sign-off's figures (``runs/signoff.csv``, rewritten by the run):

.. list-table::
   :header-rows: 1

   * - figure
     - this build
     - 38d14b4 build
   * - setup, functional, slow corner
     - +0.040 ns (baseline_gate[1] to baseline_a's stored_value[8])
     - +0.280 ns
   * - setup, shift and capture, slow corner
     - +1.103 ns (cc_strobe's output)
     - +0.821 ns
   * - hold, every mode, fast corner
     - +0.068 ns (lane B's dump_word[30] to A_DIN[27] of the feature SRAM)
     - +0.051 ns
   * - recovery, functional
     - +0.365 ns, slow corner
     - +0.570 ns
   * - removal, shift and capture
     - +0.347 ns, fast corner
     - +0.427 ns
   * - cc_code output hold, slow corner
     - +0.130 ns
     - +0.427 ns
   * - capture mode port register spread, slow corner
     - 0.872 ns (limit 1.2)
     - 0.615 ns
   * - clock pin slew
     - at most 117.3 ps (limit 150)
     - 102.0 ps
   * - IR drop, VDD and VSS
     - 0.646% and 0.545%
     - 0.664% and 0.585%
   * - power, typical corner, workload
     - 84.013 mW
     - 88.806 mW
   * - placed cells, utilization
     - 85,378, 56.4%
     - 86,847, 56.9%

Beside it, the floorplan and scan check on ``6_final.odb`` (its SRAM pin
cells verdict read 3,138 inputs in place and no diode off its pin's net),
the scan shift through all four chains, the four-state simulation (1,245
samples), the bond
wires and every bad input passed. The stricter antenna deck passed: no
marker on its 31 rules (the deck ran 30.0 min).
After the run the DC current density passed (worst 0.831 of the limit, a VDD
Metal1 rail; 0.827 on 38d14b4) and the views' read-back passed, with the same
worst setup and hold per corner and mode as sign-off's.

The layout picture ``runs/routed_layout_mended.png`` was drawn again from
this build's ``6_final.gds`` by ``flow/routed_picture.py``, and the
congestion picture ``runs/congestion_mended.png`` by
``flow/congestion_picture.py`` from its route guides (worst wire demand 126%
of the usable tracks, north of the central column, as on 38d14b4).
