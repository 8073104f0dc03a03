First full pass
===============

The trial netlist (MAC_LANES 2, irq on clk_half) went through every stage to
a sealed GDS in the flow variant ``base`` at 8 threads, and the full sign-off
ran on it once (``signoff run signoff/evp_chip.toml -j 8``, out folder
``build/signoff/evp_chip``). Its misses set the last RTL changes and the flow
changes of the RTL freeze run.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis to detailed placement
     - 9.6
     - 57.8% of the 4.86 mm2 core, four scan chains of 2574 registers, six
       lock-up latches
   * - clock tree
     - 3.4
     - skew 0.495 ns slow, 0.335 ns fast, insertion 3.217 ns and 1.771 ns,
       hold buffers 2.67% of the cell area (2287 cells), all from
       ``make clock-report``
   * - global route
     - 12.7
     - no overflow, 19.5% usage (Metal2 33.7%, Metal3 30.9%, Metal4 16.1%,
       Metal5 10.9%)
   * - detailed route
     - 43.6
     - 21,730 violations after the first pass, none after the last, no
       antenna violation
   * - final report and GDS
     - 6.0
     - 4.97 m of signal wire, 558,000 vias
   * - seal ring and fill
     - 2.3
     - ``evp_chip_sealed.gds``

The two pictures, ``congestion.png`` (wire demand of the global route against
the tracks it may use, from ``make pictures``) and ``routed_layout.png``, are
drawn from the freeze run, whose floorplan is the same.

Sign-off
--------

The bench, rtl, gatesim, coverage and mutants checks of this run read the RTL
in the working tree while the front-end changes below were being made, so
their verdicts belong to neither RTL and are not counted. The other checks
read the routed database and the sealed GDS.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, crossings, equiv, antenna, placement, grid,
       parasitics, corners, exceptions, constrained, sdc, power, macros, ir
     - pass
   * - slack
     - fail: setup -3.97 ns at the slow corner (125 endpoints, TNS -97.5 ns),
       hold -0.074 ns at the fast corner into the output queue's write data;
       in shift and capture hold -2.33 ns from the ADC data pins and removal
       -1.88 ns from rst_n
   * - clocks
     - fail: five clock pins at 289 ps of slew against 150 ps, and in the test
       modes the clock divider 1.9 ns from the mean of rst_n's port registers
   * - electrical
     - fail: 252 pins over the slew limit at the slow corner (worst 4.41 ns),
       68 over 300 fF, the clk_spi root buffer at a fanout of 16
   * - routing
     - fail: 65 signal nets above Metal5, the port terminals on the bond pads
   * - lvs
     - pass, 25 of 25 items (SRAMs, pads and fillers as the kit's black boxes)
   * - drc
     - not finished. The run was stopped after 70 minutes of the kit's
       maximal rule decks, to give the machine to the freeze run. The
       reports written by then: density fails (Metal2 at 30.6% against 35%,
       38 windows of 800 um below 25% on Metal2 to Metal5), the back-end deck
       lists 1,056 recommended Pad.fR items (metal exit length at the pads),
       and the front-end, well and three of the six further decks found
       nothing
   * - bench, rtl, gatesim, coverage, mutants
     - not counted (see above)
   * - rebuilt, levels, goals, faults, record
     - not reached

Setup misses, by start and end, at the slow corner:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ns)
   * - delay_b.delayed_index
     - lane_b stage_sample, trigger_sum, stage_above
     - 20
     - -3.97
   * - baseline_a.stored_index
     - delay_a write-buffer gates
     - 14
     - -2.43
   * - rx_b.sample_index
     - baseline_b.update_restored
     - 2
     - -1.90
   * - delay_a.delayed_index
     - lane_a trigger_sum, stage_above, stage_sample
     - 20
     - -1.74
   * - trigger.feature_valid
     - unmixing slot gates
     - 11
     - -1.46
   * - delay_a.commit_select
     - delay_b macro addresses
     - 5
     - -1.08
   * - others (baseline, SPI register gates, FIFO frame error, macro read)
     - 
     - 53
     - -1.04 to -0.01

Causes and changes
------------------

The delay-line macros stand in two stacks 880 um tall on the west and east
edges, and each pulse lane gathers the 16 detector words from all four
macros of its stack. The word select and the wire to the lane took up to
4 ns after routing, where placement estimates had shown +0.2 ns. The
selected word is now registered beside the macros, and the trigger takes the
slot count, drop count and port readiness from the cycle before its decision,
which keeps every slot and timestamp as before. The baseline's 16-way level
select is registered ahead of its subtraction, and the delay line registers
its input before the 32 write-buffer gates. Each change adds one core cycle to
the sort latency (455 to 458 cycles, against 492).

In shift and capture the tester drives every input with no hold margin
against clk_core, which reaches the ADC word registers through the clock
muxes about 2.3 ns later. The clock tree stage's repair now sees that view
for the ADC and SPI inputs and for rst_n and drop_clk. The clock divider
sits on an early tap, 1.9 ns ahead of the other registers, and through the
synchronizer bypass it was a port register of rst_n in the test modes. It now
takes the synchronized reset in every mode. Clock branches move to taps
within 250 um, where moves of up to 700 um had left slow clock edges, and a
tree buffer with more than eight sinks is copied. The signal port terminals
moved from the bond pads to the pad cells' Metal5 pins.

The fill now puts narrow tiles into routing gaps and fills Metal5 and the top
metals over the SRAMs. On this chip that took Metal2 to 32.7% and left 13
windows below 25%, with Metal5 clean (kit density deck on the refilled GDS).

Not changed in this pass: the paths from the trigger to the unmixing slot
gates and from port A's commit to port B's macro addresses, the electrical
misses on long wires, and the output queue's write-data hold. A timing repair
on the routed database was tried (``repair_timing`` after ``read_spef``) and
stopped with a segmentation fault in the setup repair, so the flow has no ECO
stage yet.
