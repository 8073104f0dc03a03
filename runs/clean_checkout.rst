Clean-checkout sign-off pass
============================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit f1d9547 (the RTL
freeze with the kit's extra DRC decks left out of sign-off), placed outside
the working tree with an empty build folder, flow variant ``base``. It built
every stage from synthesis to the sealed GDS, ran ``signoff run`` in every
mode and corner with ``--record`` (out folder ``build/signoff/evp_chip-base``
in that clone), then the project's own checks on the final database and every
bad input. The run started at 01:36 and the sign-off verdict came at 04:10;
the own checks followed.

Every figure equals the RTL freeze run's (variant ``v2``, built in the working
tree) to the last digit, from the cell count to the worst setup path, so the
flow repeats exactly at 8 threads. The flow step that repairs the routed chip
(``flow/eco.tcl``) and the new Metal2 and Metal3 fill came after this commit,
and their effect is recorded in the post-route repair record.

Verdict
-------

``SIGNOFF OPEN evp_chip (not signed off): 24 passed; open: drc, slack, clocks,
electrical; not applicable: lock, frozen, rebuilt, levels, faults, record``.
Every failing item stood in ``signoff/pending`` with its figure, so the four
checks were open rather than failed. ``lock`` was not applicable because the
clone sat where no locked copy of the limits could be found to compare; the
working-tree runs compare it and pass. ``record`` wrote the run's 18 main
figures to ``runs/signoff.csv`` for the first time.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, bench, structure, crossings, equiv, placement, coverage,
       antenna, parasitics, corners, grid, gatesim, constrained, exceptions,
       sdc, power, macros, routing, ir, mutants, rtl, lvs, goals
     - pass
   * - slack
     - setup -3.589 ns at the slow corner (91 endpoints, delay-line word
       select); hold -0.046 ns at the fast corner (9 endpoints); shift and
       capture hold -2.341 ns (ADC data pins, 276 to 285 endpoints) and
       removal -0.711 ns (rst_n, 7 or 8 endpoints)
   * - electrical
     - 269 pins over the slew limit and 32 over 300 fF at the slow corner
   * - clocks
     - 158.28 ps against 150 ps on 4 clock pins at the typical corner
   * - drc
     - only the density rules: Metal2 32.98% against 35% (M2.j), 9 Metal2 and
       3 Metal3 windows of 800 um below 25%. The 1,056 Pad.fR markers where a
       bond pad meets its I/O cell were noted and not counted. The kit's extra
       rules were not run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan (``check-floorplan``, 6_final)
     - utilization 61.8% fails (56% +-3); pads, macros, keep-outs, scan flops,
       chain ends, four chains of 2631, 2631, 2629 and 2631, scan enables,
       layers and grid pass
   * - clock tree (``clock-report``, extracted)
     - slow corner: skew 0.704 ns fails, insertion 3.073 ns and hold buffers
       3.32% pass; fast corner: 0.392 ns, 1.468 ns, 3.32%, all pass
   * - DC current density
     - pass
   * - scan shift (Icarus, routed netlist)
     - all four chains pass, 193 s
   * - four-state after reset
     - pass, 1,245 samples with no unknown control output
   * - bad inputs
     - each fails as it must
