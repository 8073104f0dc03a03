Clean-checkout run of the present flow
======================================

Commit ecaef49 was cloned beside the working tree and built with
``make signoff NUM_CORES=12`` from an empty build folder, from 09:13 to
11:27: every stage to the sealed GDS (10:35), ``signoff run`` with
``--record`` (out folder ``build/signoff/evp_chip-base`` in that clone), then
the project's own checks and their bad inputs. Its flow holds every repair
step that the variants e17, e18 and e19 tried on copies: the test clock at
the trunk, the second round's ADC recount, the fill between the filler
cells' rails and the repair's last step. The commits after ecaef49 change
only run records and the open-items file.

``signoff run`` reads ``SIGNOFF PASS`` with 29 checks passing, and
``make signoff`` ended with status 0: every project check passed and every
bad input failed as it must. The sign-off record (``runs/signoff.csv``) and
the pictures ``runs/routed_layout.png`` and ``runs/congestion.png`` are this
run's.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - clock tree
     - 2.5
     -
   * - global route
     - 12.6
     - no overflow
   * - detailed route and repair
     - 55.7
     - 23,035 violations after the first pass, none after the last; no
       net or pin over the antenna ratio
   * - final report and GDS
     - 3.9
     - 4.69 m of signal wire, 562,927 vias

The repair after routing, from its log:

.. code-block:: text

   eco: timing before the repair
   worst slack max -2.612
   worst slack min -2.177
   eco: timing first the repair
   worst slack max -0.139
   worst slack min 0.042
   eco: u_core.u_unmix.gen_lane[1].u_lane.partial[0][6]$_DFF_P_/D setup -0.137 ns, clock delayed from 2.400 ns
   eco: timing after the repair
   worst slack max 0.052
   worst slack min 0.056
   eco: 0 setup misses left

The last step found no setup miss and no SRAM clock pin late enough to move
its slew buffer.

Sign-off
--------

Six of the verdict lines from the run's log; the other 23 checks passed
as well, and frozen, rebuilt, levels, faults and record had nothing to judge.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 311 s
   PASS  clocks       24 of 24 items passed, 442 s
   PASS  ir           2 of 2 items passed, 597 s
   PASS  routing      6 of 6 items passed, 811 s
   PASS  drc          3 of 3 items passed, 1742 s
   PASS  lvs          24 of 24 items passed, 1856 s
   SIGNOFF PASS evp_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, slow corner, functional mode
     - +0.052 ns (shift and capture +0.757 ns)
   * - hold, fast corner, every mode
     - +0.056 ns
   * - IR drop
     - 0.615% VDD, 0.520% VSS
   * - clock pin slew, typical corner
     - 120.0 ps
   * - test-mode port skew
     - 0.762 ns
   * - placed cells, standard cell area
     - 82,648, 1,432,672 um2; with the SRAMs 55.84% of the core
   * - DRC, LVS
     - 0 markers on the decks that sign-off runs; 24 of 24
   * - power
     - 82.5 mW

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan
     - pass, utilization 55.8%
   * - clock tree, slow corner
     - pass, skew 0.570 ns, insertion 2.940 ns, hold buffers 3.15%
   * - clock tree, fast corner
     - pass, skew 0.327 ns, insertion 1.394 ns
   * - DC current density
     - pass, worst 0.688 of the limit (a VDD Metal1 rail)
   * - scan shift
     - pass, chains of 2631, 2631, 2629 and 2631 registers
   * - four-state
     - pass, 1,245 samples, no unknown control output
   * - bad inputs
     - each fails as it must

The slow-corner skew of 0.570 ns leaves 0.030 ns to its target, the
smallest margin of the clock targets; setup (+0.052 ns) and hold
(+0.056 ns) are the other thin ones.

Stricter antenna deck
---------------------

Sign-off's antenna check and the kit's antenna deck count a driver that only
a higher metal joins as protection. A copy of the kit's antenna deck that
counts a diode only when its area is over 0.16 um2 and gives no credit
otherwise (made from the kit's deck by ``sed`` at run time, not kept in the
repository) ran on this run's ``6_final.gds`` in KLayout from 14:18 to
14:48. It reported 6 markers on each of the cumulative rules for Metal4,
Metal5, TopMetal1 and TopMetal2 (Ant.b), none on any other rule: two gates
on each of three nets, with cumulative ratios of 201.9, 200.6 and 200.6
against 200. They are not repaired and stand as an open weakness; the
router's and sign-off's antenna checks pass on the same database.
