Repair with clock cells at their pins and strong drivers left alone
===================================================================

Variant ``v13`` ran the repair after detailed routing of commit 16ac378 in
the working tree, at 12 threads, on copies of the clean-checkout run of
commit fd00bbc: its stages up to global route (results, logs and objects)
and the database that its route stage kept before the repair
(``5_2_pre_eco.odb``). Synthesis to detailed routing did not run again, and
commits fd00bbc to 16ac378 change only the repair, its comments and the
documents, so this is what a clean checkout of 16ac378 at 12 threads builds,
as far as the flow repeats at a fixed thread count; no clean checkout of
16ac378 was run. ``make eco-rerun VARIANT=v13 NUM_CORES=12`` ran from 23:55
to 00:46, then ``make signoff VARIANT=v13 NUM_CORES=12`` (final report, GDS,
seal ring and fill, ``signoff run`` with ``--record``, out folder
``build/signoff/evp_chip-v13``, and the project's own checks).

The repair's changes since fd00bbc:

- clock buffers and delay cells stand at the clock pin, not at the origin of
  the pin's cell, which for an SRAM is 387 to 589 um away (commit 4ea258c);
- a buffer or inverter already at the size that the weak-driver step wants
  is left as it is, instead of getting another buffer in line (commit
  dbca5d8);
- the weak-driver step's new buffers are legalized before hold repair
  (commit 16ac378).

Trials before it
----------------

``v11`` (commit 4ea258c) and ``v12`` (commit dbca5d8) ran the same way. The
first is described in the record Clean-checkout run of the two-round repair,
section Repair with the clock cells at their pins; it was stopped during its
second round. ``v12`` read setup -0.006 ns and hold -0.007 ns after its first
round, and its second round's hold repair stopped the run with DRT-0073 (no
access point) on the input of a new weak-driver buffer that still stood at
its driver's pin; commit 16ac378 legalizes those buffers first.

The repair step
---------------

From the repair's log, in its own view with the flow's constraints and the
extraction read at sign-off's units of capacitance:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction before
     - setup -3.589 ns, TNS -90.41 ns, hold -2.341 ns (as in the
       clean-checkout run)
   * - first round
     - 9 slew buffers and 651 delay cells on clock pins, as in the
       clean-checkout run, now at the pins; 162 ADC delay cells; setup
       sizing (79 cells); 67 weak buffers made stronger, 15 left as strong
       enough, 183 weak drivers buffered; 259 hold buffers; 2,850 nets routed
       again, 1,298 of them new
   * - extraction of the first round
     - setup +0.028 ns, hold +0.004 ns; latest sink 3.214 ns
   * - second round
     - no slew buffer; no delay cells, as 2,841 pins were over 0.57 ns ahead
       of the latest sink; no ADC delay cell taken out; 1 cell sized; 16
       weak buffers made stronger, 99 left as strong enough, 15 buffered;
       22 hold buffers; 2,959 nets routed again; antenna repair in four
       rounds (95, 11, 2 and 1 nets over, then none)
   * - extraction after
     - setup +0.101 ns, TNS 0, hold +0.052 ns; no logic pin over its slew or
       capacitance limit

Verdict
-------

``SIGNOFF FAIL evp_chip (not signed off): 26 passed; failed: drc, lvs,
slack``. Setup is met at every corner: +0.101 ns at the slow corner in the
functional mode. Antenna, electrical (slew, capacitance, fanout), clocks
(clock pin slew, pulse widths, port skew), functional hold, routing, IR drop
(0.66% VDD, 0.54% VSS), grid, crossings, equivalence, gate simulation,
coverage and mutants pass. Power is 84.57 mW and the standard cells take
1,453,160 um2. ``runs/signoff.csv`` holds this run's figures.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        15 of 15 items passed, 34 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  crossings    16 of 16 items passed, 156 s
   PASS  placement    3 of 3 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  antenna      1 of 1 items passed, 182 s
   PASS  grid         11 of 11 items passed, 261 s
   PASS  parasitics   3 of 3 items passed, 276 s
   PASS  electrical   28 of 28 items passed, 278 s
   FAIL  slack        61 of 64 items passed, 279 s
   PASS  corners      15 of 15 items passed, 281 s
   PASS  gatesim      18 of 18 items passed, 309 s
   PASS  constrained  26 of 26 items passed, 371 s
   PASS  clocks       24 of 24 items passed, 371 s
   PASS  mutants      2 of 2 items passed, 372 s
   PASS  exceptions   3 of 3 items passed, 372 s
   PASS  sdc          32 of 32 items passed, 372 s
   PASS  macros       15 of 15 items passed, 375 s
   PASS  power        6 of 6 items passed, 598 s
   PASS  routing      6 of 6 items passed, 672 s
   PASS  rtl          6 of 6 items passed, 699 s
   PASS  ir           2 of 2 items passed, 783 s
   FAIL  lvs          22 of 24 items passed, 1011 s
   FAIL  drc          2 of 7 items passed, 1342 s
   SIGNOFF FAIL evp_chip (not signed off): 26 passed; failed: drc, lvs, slack; not applicable: frozen, rebuilt, levels, faults, record

Slack failed on the open item of the clean-checkout run's setup, which no
longer fails, and on test-mode hold at the fast corner: -0.021 ns, 1
endpoint, adc_b_data[0] to the scan input of the ADC B reset synchronizer's
first stage (the head of its scan chain). The repair's slew buffer on that
register's clock pin adds 0.20 ns to its clock, and the pin's five delay
cells leave it 0.021 ns short.

DRC and LVS failed on a GDS without its routed wires: 1,132,691 shapes of the
database were missing from it, and LVS found 83,547 opens. The variant's
copy of the flow's KLayout technology file came from the clean-checkout
run's build folder and named that variant's technology LEF, which this build
folder does not hold, so the merge read none of the router's vias (575,310
warnings in its log, "Invalid via name"). This is a fault of how the variant
was set up, not of the design or the flow. With the technology file's path
set to this variant's LEF, the merge ran again with no such warning, the seal
ring and fill were added again, and ``signoff run --only drc,lvs`` ran on
that GDS (out folder ``build/signoff/evp_chip-v13-gds``); its result is in
the section DRC and LVS on the corrected GDS.

Second pass of slack
--------------------

With the open items written for this run's misses, ``signoff run --only
slack`` ran again on the same database at 3 threads (out folder
``build/signoff/evp_chip-v13-pass2``):

.. code-block:: text

   OPEN  slack        61 of 63 items passed, 231 s
   SIGNOFF PARTIAL evp_chip (not signed off): 0 passed; open: slack; not run: every other group

Slack is open on its two listed items, the test-mode hold of adc_b_data[0]
in shift and capture at the fast corner; nothing else in slack fails.

Own checks
----------

``make signoff`` ran the project's own checks on this variant's
``6_final.odb`` and sign-off's parasitics and ir folder:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan
     - utilization 62.3% of the 4,893,165 um2 core fails (56% +-3); pads,
       keep-outs, macro orientation, scan flops (10,525, none plain), four
       chains of 2631, 2631, 2629 and 2631, scan enables, layers and grid
       pass
   * - clock tree, extracted
     - slow corner: skew 0.750 ns fails (0.6), from the charge output's
       clk_half registers at 2.436 ns to delay line A's third FIFO SRAM
       clock pin at 3.186 ns; insertion 3.186 ns and hold buffers 4.42%
       (3,996 cells) pass; fast corner: 0.480 ns and 1.548 ns pass
   * - DC current density
     - passes: none over the technology LEF's limits; worst 0.900 of the
       limit on a VSS Metal1 rail (0.2251 mA against 0.25 mA), 0.635 on
       VDD Metal1
   * - scan shift
     - passes: each chain repeats its ADC input at eo_data after its
       length (140 s of simulation)
   * - four-state
     - passes: 1,245 samples at clk_core edges, none with an unknown
       control output
   * - bad inputs
     - each check fails on its bad input as it must: floorplan (five
       cases), clock tree (an early clock pin), current density (a segment
       over the limit, an unknown layer), scan shift (one chain cut) and
       four-state (irq reset cut)

DRC and LVS on the corrected GDS
--------------------------------

``signoff run --only drc,lvs`` at 4 threads, from 01:23 on the GDS merged
again:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1512 s

DRC is clean with seal ring and fill (1,056 Pad.fR markers where the kit's
bond pad meets its I/O cell are not counted; the kit's extra rule decks are
not run). LVS had not finished when this record was committed; its result on
this GDS is not known here, and the LVS row of the targets stands on the
clean-checkout run of fd00bbc.
