Clean-checkout run of the two-round repair
==========================================

``make signoff NUM_CORES=12`` ran in a fresh clone of commit fd00bbc, beside
the working tree so that sign-off could compare the locked limits, with an
empty build folder, flow variant ``base``, from 19:58 to 22:41. Commit fd00bbc
holds the repair after detailed routing in two rounds (the second on the
extraction of the first round's wires), with extraction read at sign-off's
units of capacitance, slew buffers and delay cells on clock pins, and delay
chains on the ADC inputs. The run built every stage to the sealed GDS, ran
``signoff run`` in every mode and corner with ``--record`` (out folder
``build/signoff/evp_chip-base`` in the clone), then the project's own checks.
CI (``.ci/run`` in another fresh clone of fd00bbc, empty HOME) shared the
machine from 19:58 to about 20:11 and passed. A diagnostic OpenROAD session
(section The repair's clock cells) read the run's kept pre-repair database at
2 threads while the final report and GDS were made; its log lay in the run's
log folder for a few minutes and is named in the final report's table of
stage times as a log without an elapsed time. During sign-off, a trial of the
next commit ran its repair at 12 threads (section Repair with the clock cells
at their pins).

Stage times from the logs: synthesis 1 minute, floorplan and placement 8,
clock tree 7, global route 23, detailed route 18, the repair after routing 46
(two rounds, three antenna rounds in the second), filler, final report and
GDS 4, seal ring and fill 4, sign-off 32 (LVS the longest at 32 minutes, DRC
27), the project's own checks 15.

The repair step
---------------

From the route stage's log, in the repair's own view with the flow's
constraints and the extraction read at 1.12 pF (slow) and 0.88 pF (fast):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction before
     - setup -3.589 ns, TNS -90.41 ns, hold -2.341 ns
   * - first round
     - 9 slew buffers and 651 delay cells on clock pins (latest sink
       3.097 ns, 13 early pins held by their setup slack); 162 delay cells
       on 34 ADC inputs (adc_a_data[0] and [1] and adc_b_data[1] held one
       cell short by their setup slack); setup sizing (79 cells) to
       -0.202 ns; 67 weak buffers made stronger and 198 weak drivers
       buffered; 260 hold buffers to the 0.1 ns margin; 2,355 nets routed
       again, 1,314 of them new
   * - extraction of the first round
     - setup -0.339 ns, TNS -2.985 ns, hold -0.668 ns; the coefficient
       SRAM's clock pin over its slew limit (0.73 ns against 0.6 ns)
   * - second round
     - 1 slew buffer (the coefficient SRAM's clock pin); no delay cells, as
       8,604 pins were over 0.57 ns ahead of the latest sink at 3.457 ns; one
       delay cell taken out of adc_b_data[0]'s chain (functional setup
       -0.297 ns); 6 cells sized for setup; 21 weak buffers made stronger
       and 120 weak drivers buffered; 76 hold buffers; 2,636 nets routed
       again; antenna repair in three rounds (108, 13 and 2 nets over, then
       none)
   * - extraction after
     - setup -0.165 ns, TNS -1.339 ns, hold +0.068 ns; no logic pin over its
       slew or capacitance limit (the output pads' board load aside, which
       sign-off holds to the pads' delay tables)

Verdict
-------

``SIGNOFF FAIL evp_chip (not signed off): 25 passed; failed: antenna, slack,
clocks, electrical``. The open items were still the previous clean-checkout
run's, and sign-off failed every group in which a listed item no longer
fails: antenna, slew and capacitance, clock pin slew and functional hold are
all met in this run. Two items fail that the open items did not name in
these figures: setup at -0.096 ns and test-mode hold at -0.016 ns (below).
DRC (with seal ring and fill), LVS, routing, IR drop (0.65% VDD, 0.55% VSS),
grid, crossings, equivalence, gate simulation, coverage and mutants pass.
Power is 84.87 mW and the standard cells take 1,457,550 um2.
``runs/signoff.csv`` held this run's figures until the sign-off of variant
v13 (record Repair with clock cells at their pins and strong drivers left
alone) wrote its own.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        15 of 15 items passed, 27 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  crossings    16 of 16 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  placement    3 of 3 items passed, 184 s
   FAIL  antenna      1 of 2 items passed, 251 s
   PASS  grid         11 of 11 items passed, 269 s
   PASS  parasitics   3 of 3 items passed, 271 s
   FAIL  electrical   28 of 30 items passed, 275 s
   FAIL  slack        60 of 65 items passed, 279 s
   PASS  gatesim      18 of 18 items passed, 283 s
   PASS  corners      15 of 15 items passed, 284 s
   PASS  mutants      2 of 2 items passed, 396 s
   FAIL  clocks       24 of 25 items passed, 406 s
   PASS  constrained  26 of 26 items passed, 406 s
   PASS  exceptions   3 of 3 items passed, 406 s
   PASS  sdc          32 of 32 items passed, 407 s
   PASS  macros       15 of 15 items passed, 439 s
   PASS  power        6 of 6 items passed, 552 s
   PASS  routing      6 of 6 items passed, 764 s
   PASS  rtl          6 of 6 items passed, 819 s
   PASS  ir           2 of 2 items passed, 875 s
   PASS  drc          3 of 3 items passed, 1629 s
   PASS  lvs          24 of 24 items passed, 1936 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL evp_chip (not signed off): 25 passed; failed: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - clean checkout of 01e7aff
     - this run (fd00bbc)
   * - setup, functional, slow corner
     - -0.994 ns, 20 endpoints, TNS -3.875 ns
     - -0.096 ns, 22 endpoints, TNS -1.172 ns: the port B pulse lane's area
       sums, from stage_sample[1] through a carry chain of about 50 cells to
       gen_entry[2].entry_area[23]
   * - hold, functional
     - -0.064 ns fast, -0.034 ns typical
     - met at every corner
   * - hold, shift and capture
     - -0.064 ns fast (the functional SRAM address path)
     - -0.016 ns at the fast corner, 1 endpoint: adc_a_data[1] to its
       receive FIFO's fifo_word[6][5] scan input, behind 4 of the 5 delay
       cells that its hold needs
   * - slew and capacitance
     - 20 slew and 3 capacitance misses at the slow corner
     - none
   * - clock pins' slew, typical corner
     - 166.27 ps on one pin
     - met
   * - antenna
     - 3 nets, worst 427.43 against 200
     - none
   * - DRC, LVS, routing, IR drop, grid
     - pass
     - pass; 1,056 Pad.fR markers where the kit's bond pad meets its I/O
       cell are not counted, and the kit's extra rule decks are not run

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan (6_final)
     - utilization 62.4% of the 4,893,165 um2 core fails (56% +-3); pads,
       keep-outs, macro orientation, scan flops (10,525, none plain), four
       chains of 2631, 2631, 2629 and 2631, scan enables, layers and grid
       pass
   * - clock tree, extracted
     - slow corner: skew 0.747 ns fails (0.6), insertion 3.176 ns and hold
       buffers 4.46% (4,046 cells) pass; fast corner: 0.481 ns and 1.546 ns
       pass
   * - DC current density (sign-off's ir folder)
     - passes: none over the technology LEF's limits; worst 0.875 of the
       limit on a VSS Metal1 rail (0.2056 mA against 0.235 mA), 0.636 on
       VDD Metal1; pad connections at most 0.076
   * - scan shift (6_final)
     - passes: each of the four chains repeats its ADC input at eo_data
       after its length (155 s of simulation)
   * - four-state (6_final)
     - passes: 1,245 samples at clk_core edges, none with an unknown
       control output; five cc_strobe pulses for five drop clock edges
   * - bad inputs
     - each check fails on its bad input as it must: floorplan (five
       cases), clock tree (an early clock pin), current density (a segment
       over the limit, an unknown layer), scan shift (one chain cut) and
       four-state (irq reset cut)

The clock report's slow-corner extremes: the 20 clk_half registers of the
charge output arrive from 2.429 ns, registers of clk_core from 2.545 ns to
3.071 ns, and the SRAM clock pins from 2.655 ns to 3.176 ns (delay line A's
third FIFO SRAM latest, then the coefficient SRAM at 3.080 ns).

The repair's clock cells
------------------------

The repair placed each new clock buffer or delay cell at the origin of the
cell whose clock pin it drives. An SRAM's clock pin lies 387 to 589 um
(along x and y) from its origin. Read on this run's kept pre-repair database
(``5_2_pre_eco.odb``) with the extraction that the repair read before its
first round, the first round's clock steps give the same counts as the run
(9 slew buffers, 651 delay cells) and put one delay cell
(``skew_delay_650``) at the coefficient SRAM's origin, 578 um from its clock
pin, and three size-16 slew buffers at the origins of delay line A's third
and fourth and delay line B's third FIFO SRAMs, 578, 387 and 589 um from
their pins. The second round's view then
read 0.73 ns of slew on the coefficient SRAM's clock pin, and the latest sink
0.36 ns later than before the first round, so its skew step added nothing.
In sign-off's extraction, delay line A's third FIFO SRAM and the coefficient
SRAM are the latest sinks. Commit 4ea258c places these cells at the clock
pin instead; on the same database the four cells then legalize 13 to 15 um
from their pins. That the late sinks came from these long wires was inferred
from the positions and the slews above. The repair of commit 16ac378 (record
Repair with clock cells at their pins and strong drivers left alone) bore it
out for the coefficient SRAM only: with its delay cell at the pin it is no
longer among the latest sinks, but delay line A's third FIFO SRAM stays the
latest at 3.186 ns with its size-16 slew buffer at the pin, so there the
buffer's own delay, not the wire, makes it late (3.006 ns before the
repair).

Repair with the clock cells at their pins
-----------------------------------------

``make eco-rerun VARIANT=v11 NUM_CORES=12`` ran the repair of commit 4ea258c
(clock cells placed at the pin) in the working tree on a copy of this run's
stages up to global route and its kept pre-repair database, from 22:15. Its
first round made the same counts as this run's (9 slew buffers, 651 delay
cells, 162 ADC delay cells, 260 hold buffers). In the extraction of its first
round, setup was -0.328 ns (TNS -2.617 ns) and hold +0.004 ns, against
-0.339 ns and -0.668 ns here; no clock pin was over its slew limit, and the
latest sink was at 3.202 ns, against 3.457 ns. Its second round's skew step
still found 2,217 pins over 0.57 ns early and added nothing. The trial was
stopped at 23:08, during the second round's routing, for a repair that also
leaves strong buffers alone (commit dbca5d8); it reached no sign-off.

Second pass
-----------

The open items were then written for this run's misses and
``signoff run --only slack,antenna,electrical,clocks`` ran again on the same
build folder at 4 threads (out folder ``build/signoff/evp_chip-base-pass2``,
from 22:44 to 22:50). The open items it read are those committed with this
record but for the distances in the reason of the clock skew row, which
sign-off does not judge. No other group was run again.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 64 s
   OPEN  slack        60 of 63 items passed, 218 s
   PASS  electrical   28 of 28 items passed, 218 s
   PASS  clocks       24 of 24 items passed, 339 s
   SIGNOFF PARTIAL evp_chip (not signed off): 3 passed; open: slack; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Slack stays open on its three listed items: setup at the slow corner and the
test-mode hold of adc_a_data[1] at the fast corner.

Global route had no overflow (18.76% usage). ``runs/routed_layout.png`` and
``runs/congestion.png`` are drawn from this run's GDS and global-route guides
by ``make pictures``, which wrote the run's merged GDS again from the same
DEF first.
