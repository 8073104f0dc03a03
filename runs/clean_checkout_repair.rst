Clean-checkout sign-off pass with the repair after routing
==========================================================

``make signoff NUM_CORES=8`` ran in a fresh clone, beside the working tree so
that sign-off could compare the locked limits, with an empty build folder,
flow variant ``base``. The clone was taken at commit 8255ff5 and started at
06:44. While it was in detailed routing the second version of the repair step
was tried on another database (post-route repair record, section Second
version); the run's router process was stopped from 07:52 to 08:31, commit
bcd1c4a (the repair step and its documents only) was pulled into the clone,
and the process was continued. The route stage sources ``flow/eco.tcl`` when
detailed routing ends, so the run built bcd1c4a from end to end: no input of
an earlier stage changed between the two commits. A stopped process resumes
where it stood, so the pause changes no figure.

The run built every stage to the sealed GDS, ran ``signoff run`` in every
mode and corner with ``--record`` (out folder ``build/signoff/evp_chip-base``
in the clone, 10:05 to 10:53), then the project's own checks. Its open items
were the previous run's, so sign-off failed the checks whose misses had
changed. The open items were then written for this run (commit 88555b1) and
sign-off ran a second time on the same database without ``--record`` (out
folder ``build/signoff/evp_chip-base2``, 10:55 to 11:45).

The repair step
---------------

From the route stage's log, in the repair's own view with the flow's
constraints:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction before
     - setup -2.548 ns, TNS -40.80 ns, hold -2.265 ns
   * - clock pins
     - 20 delay cells on early clock pins, 6 buffers on slow clock pins
   * - ADC chains
     - 162 delay cells on 34 inputs; adc_a_data[0] and [1] and adc_b_data[1]
       held one cell short of their hold need by their setup slack
   * - setup sizing, ``repair_design``, weak drivers, hold
     - 162 weak drivers buffered; hold repaired to its 0.1 ns margin
   * - routing again
     - 2,675 nets lost their wires and 678 were new; no router violation;
       three rounds of antenna repair, four nets still over at the last check
   * - extraction after
     - setup -0.729 ns, TNS -14.06 ns, hold -0.036 ns

Verdict
-------

First pass: ``SIGNOFF FAIL evp_chip (not signed off): 25 passed; failed:
antenna, slack, clocks; open: electrical``. The failed checks had misses that
the previous open items did not name.

Second pass, with the open items of commit 88555b1 (the open items' texts
were made more exact afterwards, and the own check's clock skew row added,
without changing any sign-off item's name): ``SIGNOFF OPEN evp_chip (not
signed off): 26 passed; open: antenna, slack, clocks, electrical``. Its record
check passed 20 of 20 items against the first pass's figures, which are in
``runs/signoff.csv``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  bench        15 of 15 items passed, 53 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  crossings    16 of 16 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 207 s
   OPEN  antenna      0 of 1 items passed, 290 s
   PASS  placement    3 of 3 items passed, 308 s
   PASS  gatesim      18 of 18 items passed, 394 s
   PASS  grid         11 of 11 items passed, 404 s
   PASS  parasitics   3 of 3 items passed, 480 s
   OPEN  electrical   13 of 28 items passed, 490 s
   OPEN  slack        55 of 63 items passed, 494 s
   PASS  corners      15 of 15 items passed, 495 s
   PASS  power        6 of 6 items passed, 496 s
   PASS  mutants      2 of 2 items passed, 597 s
   OPEN  clocks       21 of 24 items passed, 640 s
   PASS  constrained  26 of 26 items passed, 640 s
   PASS  exceptions   3 of 3 items passed, 640 s
   PASS  sdc          32 of 32 items passed, 641 s
   PASS  macros       15 of 15 items passed, 643 s
   PASS  routing      6 of 6 items passed, 938 s
   PASS  ir           2 of 2 items passed, 1153 s
   PASS  rtl          6 of 6 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 2487 s
   PASS  lvs          24 of 24 items passed, 2974 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN evp_chip (not signed off): 26 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults


.. list-table::
   :header-rows: 1

   * - item
     - post-route repair run (v4)
     - this run
   * - setup, functional, slow corner
     - -0.484 ns, 3 endpoints
     - -1.332 ns, 41 endpoints, TNS -20.39 ns (unmixing slot gates)
   * - recovery, functional, slow corner
     - met
     - -0.453 ns, 27 endpoints (event output resets)
   * - hold, functional
     - -0.017 ns at the fast corner, 1 endpoint
     - -0.044 ns at the fast corner and -0.015 ns at the typical one,
       2 endpoints each (delay line B's SRAM address)
   * - hold, shift and capture
     - -2.338 ns, 242 to 261 endpoints (ADC data pins)
     - -0.044 ns, 2 endpoints, the same SRAM address path; the ADC pins are
       met
   * - setup, shift and capture, slow corner
     - met
     - +0.317 ns
   * - slew over the limit, slow corner
     - 172 pins, worst 3.377 ns
     - 31 pins, worst 3.013 ns; 2 SRAM address pins at the typical and
       fast corners
   * - capacitance over 300 fF, slow corner
     - 28 pins, worst 411.3 fF
     - 8 pins, worst 359.7 fF
   * - clock pins' slew, typical corner
     - met
     - 160.08 ps against 150 ps on one pin
   * - antenna
     - pass
     - one net at a ratio of 274.93 against 200
   * - DRC, LVS, routing, IR drop, grid
     - pass
     - pass (Metal2 and Metal3 density as before, Metal4 48.33%, Metal5
       49.68%); IR drop 0.61%
   * - power
     - 82.77 mW
     - 82.26 mW
   * - standard cell area, utilization
     - 1,435,317 um2, 61.9%
     - 1,440,864 um2 in 83,371 cells, 62.0%

The unmixing slot gates' setup miss comes from ``repair_design``, which split
a configuration register's fanout onto a size-1 buffer driving 220 fF after
the setup repair had passed; the trial without it (``v9``) read -0.148 ns in
the repair's own view and is the flow at commit 062a457, which has not been
through sign-off. The recovery miss comes from hold buffers on the reset tree
that the repair added for clk_half removal misses which only the flow's
mixed-corner clk_half latency shows.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan (6_final)
     - utilization 62.0% fails (56% +-3); pads, keep-outs, macro
       orientation, scan flops, four chains of 2631, 2631, 2629 and 2631,
       scan enables, layers and grid pass
   * - clock tree, extracted
     - slow corner: skew 0.647 ns fails (0.6), insertion 3.103 ns and hold
       buffers 3.77% pass; fast corner: 0.424 ns, 1.500 ns, 3.77%, all pass
   * - DC current density
     - pass, worst 0.85 of the limit on a VSS Metal1 rail
   * - scan shift, routed netlist (Icarus)
     - all four chains pass, 181 s
   * - four-state after reset
     - pass, 1,245 samples with no unknown control output
   * - bad inputs
     - each fails as it must
