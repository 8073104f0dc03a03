Clean-checkout run of the repair without repair_design
======================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 01e7aff, beside
the working tree so that sign-off could compare the locked limits, with an
empty build folder, flow variant ``base``, from 12:15 to 18:10 (sign-off). Commit 01e7aff
holds the repair after detailed routing of commit 062a457: no
``repair_design``, weak buffers and inverters swapped for their size-8 or
size-16 twins and other weak drivers buffered at their pins. Another trial
shared the machine from 14:46 to 16:48 (7 threads) and was stopped unfinished;
it is not recorded. The run built every stage to the sealed GDS, ran
``signoff run`` in every mode and corner with ``--record`` (out folder
``build/signoff/evp_chip-base`` in the clone, from 17:09), then the project's
own checks. Its open items were the previous clean-checkout run's, so
sign-off failed the checks whose misses had changed; the open items were then
written for this run. No second pass was run.

Stage times from the logs: synthesis to the clock tree 25 minutes, global
route 43 minutes, detailed route 57 minutes and the stock antenna repair 21
minutes, the repair after routing 2 hours 13 minutes (14:44 to 16:57, most of
it in three rounds of antenna repair, each with a new detailed route, while
the other trial ran), then filler, final report and GDS.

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
   * - setup sizing, weak drivers, hold
     - 35 weak buffers made stronger, 140 weak drivers buffered; hold
       repaired to its 0.1 ns margin
   * - routing again
     - 2,706 nets lost their wires and 597 were new; no router violation;
       three rounds of antenna repair with 74, 12 and 7 nets over before
       each, and 3 nets over after the last
   * - extraction after
     - setup -0.280 ns, TNS -1.99 ns, hold -0.058 ns; 5 logic pins over the
       slew limit (worst 2.63 ns)

Verdict
-------

``SIGNOFF FAIL evp_chip (not signed off): 25 passed; failed: slack; open:
antenna, clocks, electrical``. Slack failed because the open items still
held the previous run's recovery row, under which nothing fails now; every
other miss of slack stood under an open item. DRC (with seal ring and fill),
LVS, routing, IR drop (0.61% VDD, 0.51% VSS), grid, crossings, equivalence,
gate simulation, coverage and mutants pass. Power is 82.20 mW and the
standard cells take 1,439,900 um2. ``runs/signoff.csv`` holds this run's
figures. The project's own checks ran after sign-off; their results are in
the section Own checks below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  bench        15 of 15 items passed, 66 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  crossings    16 of 16 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 318 s
   OPEN  antenna      0 of 1 items passed, 383 s
   PASS  placement    3 of 3 items passed, 391 s
   PASS  parasitics   3 of 3 items passed, 634 s
   OPEN  electrical   16 of 28 items passed, 641 s
   FAIL  slack        56 of 64 items passed, 649 s
   PASS  corners      15 of 15 items passed, 657 s
   PASS  grid         11 of 11 items passed, 777 s
   PASS  gatesim      18 of 18 items passed, 795 s
   PASS  power        6 of 6 items passed, 796 s
   PASS  exceptions   3 of 3 items passed, 1041 s
   PASS  constrained  26 of 26 items passed, 1045 s
   OPEN  clocks       21 of 24 items passed, 1047 s
   PASS  sdc          32 of 32 items passed, 1048 s
   PASS  routing      6 of 6 items passed, 1611 s
   PASS  macros       15 of 15 items passed, 1611 s
   PASS  mutants      2 of 2 items passed, 1923 s
   PASS  ir           2 of 2 items passed, 1963 s
   PASS  rtl          6 of 6 items passed, 2040 s
   PASS  lvs          24 of 24 items passed, 3500 s
   PASS  drc          3 of 3 items passed, 3651 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL evp_chip (not signed off): 25 passed; failed: slack; open: antenna, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - clean checkout of bcd1c4a
     - this run (01e7aff)
   * - setup, functional, slow corner
     - -1.332 ns, 41 endpoints, TNS -20.39 ns
     - -0.994 ns, 20 endpoints, TNS -3.875 ns: delay line A's select_index
       to its delayed_value through size-1 NAND gates on single-load nets of
       82 to 196 fF
   * - recovery, functional
     - -0.453 ns, 27 endpoints
     - met
   * - hold, every mode
     - -0.044 ns fast, -0.015 ns typical, 2 endpoints
     - -0.064 ns fast, -0.034 ns typical, 2 endpoints: delay line B's
       frame_count[6] to a FIFO SRAM's A_ADDR[6]; the ADC inputs' test-mode
       hold is met
   * - slew, slow corner
     - 31 pins; 2 SRAM address pins at typical and fast
     - 20 pins, worst 2.943 ns; no SRAM pin
   * - capacitance
     - 8 pins over 300 fF at the slow corner
     - 3 pins at the slow corner: a register at 327.1 fF against 300 fF, and
       the feature queue SRAM's B_DOUT[24] at 83.85 fF against 64 fF (also
       over at the typical and fast corners)
   * - clock pins' slew, typical corner
     - 160.08 ps on one pin
     - 166.27 ps on the same pin
   * - antenna
     - one net at 274.93
     - 3 nets, worst 427.43 against 200
   * - DRC, LVS, routing, IR drop, grid
     - pass
     - pass; 1,056 Pad.fR markers where the kit's bond pad meets its I/O
       cell are not counted, and the kit's extra rule decks are not run

The repair's own view and sign-off
----------------------------------

The repair's last view read -0.280 ns of setup where sign-off found
-0.994 ns on the same database. The two extractions agree: the repair's
last parasitics file and sign-off's slow-corner file hold the same
capacitance and resistance values on every net compared (59,877 nets for
capacitance, 20,001 for resistance, each ratio 1.000). The files differ in
their unit of capacitance: sign-off writes ``*C_UNIT 1.12 PF`` at the slow
corner, ``0.88 PF`` at the fast one and ``1 PF`` at the typical one, as its
corners check notes (the extraction rules are nominal only). The second
version of the repair had compared the values alone and read its file
unscaled at both corners. Loaded on this run's ``6_final.odb`` with the
flow's constraints and the repair's last file, scaled to 1.12 pF at the slow
corner and 0.88 pF at the fast one, OpenROAD gives -0.994 ns on the worst
setup path and -0.064 ns on the worst hold path, sign-off's figures; read
unscaled, -0.280 ns. The repair now reads its extraction this way (commit
after this run); it has not yet run with it.

Read at 1.12 pF, the worst path's three NAND gates on 196, 82 and 110 fF
take 2.15, 1.56 and 1.41 ns, with output slews of 2.63, 1.08 and 1.14 ns.
Unscaled, the first gate's output slew is 2.36 ns, also above the 2.0 ns at
which the repair strengthens a driver. The repair judges drivers before it
routes the changed nets again, and how this net stood at that point was not
examined.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan (6_final)
     - utilization 62.0% of the 4,893,165 um2 core fails (56% +-3); pads,
       keep-outs, macro orientation, scan flops (10,525, none plain), four
       chains of 2631, 2631, 2629 and 2631, scan enables, layers and grid
       pass
   * - clock tree, extracted
     - slow corner: skew 0.640 ns fails (0.6), insertion 3.096 ns and hold
       buffers 3.77% (3,315 cells) pass; fast corner: 0.389 ns, 1.465 ns,
       3.77%, all pass
   * - DC current density (sign-off's ir folder)
     - passes: none over the technology LEF's limits; worst 0.927 of the
       limit on a VSS Metal1 rail (0.2318 mA against 0.25 mA), 0.641 on
       VDD Metal1; pad connections at most 0.073
   * - scan shift (6_final)
     - passes: each of the four chains repeats its ADC input at eo_data
       after its length, 2,887 shift cycles at 40 ns (251 s)
   * - four-state (6_final)
     - passes: 1,245 samples at clk_core edges, none with an unknown
       control output; five cc_strobe pulses for five drop clock edges
   * - bad inputs
     - each check fails on its bad input as it must: floorplan (five
       cases), clock tree (an early clock pin), current density (a segment
       over the limit, an unknown layer), scan shift (one chain cut) and
       four-state (irq reset cut)

The target had run the floorplan check and the clock tree report (both
failing, as listed) and was in the current density check when the session
that ran it ended, which stopped it. The checks from current density on (scan
shift, four-state and the bad inputs) were run in the same clone on the same
build folder at the start of the next session, with the same make targets
and arguments, from 18:37 to 19:06. Nothing was rebuilt for them.
