RTL freeze run
==============

The RTL freeze run took the frozen RTL through every stage in the flow
variant ``v2`` at 8 threads, with the flow changes that the first full pass
called for, and ran ``make signoff VARIANT=v2``: the seal ring and fill, the
full sign-off with ``--record`` (out folder ``build/signoff/evp_chip-v2``),
then the project's own checks. The build was made in the working tree with
the committed scripts, not from a fresh checkout.

RTL freeze
----------

The RTL is frozen from this run on. The clock tree stage and the first full
pass called for four RTL changes, each described with its reason in the plan
and in the first pass's record: irq on clk_half (0.24 ns short after the
tree), the baseline's level read, the delay line's
input register and its selected-word register with the trigger's decision
inputs taken a cycle earlier, and the divider's synchronized reset in the
test modes. The misses left in this run lie in the delay line's word select
and its write-buffer gates, whose drivers the flow left at the smallest size
on routed wires of up to 1 mm (a 166 fF load on a size-1 flop, 2.6 ns of slew
on a size-1 NAND), and in the electrical limits on long wires. They call for
timing and design repair on the routed database, not for RTL.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - routed standard cells (no fillers)
     - 82,356 cells, 1,427,249 um2
   * - SRAMs
     - 1,594,752 um2
   * - utilization of the present core (2212.80 um square, die 2938.56 um)
     - 61.8%
   * - core at 56%, square, on the 30.24 um grid
     - 2328.48 um square
   * - die with the 362.88 um ring margin
     - 3054.24 um square

The proposed outline for the limits is a core of 2328.48 um and a die of
3054.24 um square (``make area-report VARIANT=v2``), 115.68 um larger a side
than the present die.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - global placement
     - 8.3
     - four chains of 2631, 2631, 2629 and 2631 registers, six lock-up
       latches, three clock registers outside
   * - clock tree
     - 8.0
     - skew 0.578 ns slow and 0.446 ns fast, insertion 3.228 ns and
       1.841 ns, hold buffers 2.51% of the cell area (``make clock-report``,
       placement parasitics)
   * - global route
     - 25.4
     - no overflow, 18.8% usage (Metal2 33.2%, Metal3 30.6%)
   * - detailed route
     - 51.5
     - 22,203 violations after the first pass, none after the last; 13
       antenna violations repaired and rerouted to none
   * - final report and GDS
     - 7.0
     - 4.84 m of signal wire, 564,000 vias

The clock tree repair with the tester's view of the test-mode inputs could
not delay the ADC data, rst_n and drop_clk paths: with test_mode free in the
flow, the ADC inputs also meet the 8 ns bound from clk_adc_a to clk_core and
rst_n the recovery checks of every register at the core period, which no
test mode has, and the repair left them after 2460 iterations (hold TNS
-504 ns in the flow's view).

Timing of the routed database with the flow's own extraction, slow corner,
functional mode:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ns)
   * - delay_b.select_index
     - delay_b.delayed_value
     - 16
     - -2.55
   * - delay_a.select_index
     - delay_a.delayed_value
     - 15
     - -1.32
   * - delay_b.write_index
     - delay_b write-buffer gates
     - 4
     - -0.87
   * - baseline_b.read_data
     - baseline_b.update_step
     - 9
     - -0.11

TNS is -40.3 ns against -46.3 ns in the first pass with the same
extraction, and every path that the first pass missed outside the delay
line now passes.

Sign-off
--------

The full sign-off ran with ``make signoff VARIANT=v2`` (8 cores). Results by
check:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, structure, coverage, equiv, antenna,
       placement, corners, grid, gatesim, power, exceptions, constrained,
       routing, sdc, macros, mutants, ir, rtl
     - pass (IR drop 0.61% on VDD and 0.51% on VSS)
   * - crossings
     - fail in the run: the entry for the core reset synchronizer still named
       its second stage stage2, which synthesis now names after the new
       output synced_rst_n. Corrected after the run; crossings then passes
       on the same database in a run of its own
       (``build/signoff/crossings-v2``, 16 of 16)
   * - slack
     - fail: setup -3.589 ns at the slow corner (91 endpoints, TNS -86.3 ns),
       hold -0.046 ns at the fast corner (9 endpoints), and in shift and
       capture hold -2.341 ns (276 to 285 endpoints from the ADC data pins)
       and removal -0.711 ns (7 or 8 endpoints from rst_n)
   * - electrical
     - fail: 269 pins over the slew limit and 32 over 300 fF at the slow
       corner, SRAM address and enable pins over the slew limit at the
       typical and fast corners; the fanout miss of the first pass is gone
   * - clocks
     - fail: 158.3 ps of slew on 4 clock pins against 150 ps at the typical
       corner; the port skew miss of the first pass is gone
   * - drc
     - not finished when this record was written, an hour into the kit's
       decks. Finished so far: the density deck fails, with Metal2 fill
       density 32.98% against 35% (M2.j) and 12 windows of 800 um below 25%
       (Metal2 9, Metal3 3), Activ 36.95%, GatPoly 17.85%, Metal1 36.83%,
       Metal3 45.54%, Metal4 48.20%, Metal5 49.38%; the back-end deck lists
       1,056 recommended Pad.fR items (metal exit length at the pads, 601 on
       Metal2); the front-end and well decks and three of the six further
       decks are clean. The other three further decks were still running
   * - lvs
     - pass, 24 of 24 items (SRAMs, pads and fillers as the kit's black boxes)
   * - goals, faults, record, levels
     - not reached before this record; the run writes runs/signoff.csv when it ends

Setup misses at the slow corner, by start and end:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ns)
   * - delay_b.select_index
     - delay_b.delayed_value
     - 16
     - -3.589
   * - delay_a.select_index
     - delay_a.delayed_value
     - 16
     - -2.235
   * - delay_b.write_index
     - delay_b write-buffer gates
     - 5
     - -1.767
   * - baseline_b.read_data
     - baseline_b.update_step and stored_value
     - 17
     - -0.756
   * - delay_a.write_index and write_valid
     - delay_a write-buffer gates and full
     - 6
     - -0.650
   * - lane_b.stage_sample
     - lane_b accumulator entries
     - 28
     - -0.325
   * - SPI register and trigger paths
     - 
     - 3
     - -0.054 to -0.012


Own checks
----------

Run with the commands of ``make signoff`` on the same database, alongside
the sign-off run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan (``check-floorplan`` on 6_final.odb)
     - fail on utilization only: 61.8% against 56% +-3; keep-outs, pads,
       macro orientation, scan flops, chain ends, chains (2631, 2631, 2629,
       2631), scan enables, layers and grid pass
   * - clock tree (``clock-report``, sign-off's extracted parasitics)
     - slow corner: skew 0.704 ns fails against 0.6 ns, insertion 3.073 ns
       and hold buffers 3.32% pass; fast corner: 0.392 ns, 1.468 ns and 3.32%
       pass
   * - DC current density (``current-density``, sign-off's ir folder)
     - pass: no supply segment or via over its limit; worst 0.665 of the
       Metal1 rail limit on VDD, 0.07 on the pad connections
   * - scan shift (``scan-shift`` on 6_final.odb)
     - pass, every chain repeats its input exactly its length later, 248 s
   * - four-state (``four-state`` on 6_final.odb)
     - pass

