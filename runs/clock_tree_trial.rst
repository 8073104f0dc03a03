Clock tree and global route of the trial netlist
================================================

The placed trial netlist (before the receiver fix recorded in the testbench
record) was taken through clock tree synthesis and global route in a flow
variant of its own, to design the clock tree stage ahead of the first full
pass. Timing is read with the functional mode's sign-off constraints and
propagated clocks. The clock figures come from the project's clock tree
report (``make clock-report``), which covers every clk_core and clk_half
register and the SRAM clock pins. Global route figures use placement
parasitics. Detailed routing was not started.

Stock tree
----------

The stock tree built clk_half as a tree of its own from the divider's mux,
because the flow's constraints declare it as a separate clock. Its registers
sat 4.3 ns behind the clk_core registers, and the worst path ran from a
clk_half register into the core:

::

   Startpoint: u_core.u_event_out.half_toggle$_DFF_PN0_ (clocked by clk_half)
   Endpoint: u_core.u_event_out.out_word[11]$_DFFE_PP_ (clocked by clk_core)
                            7.389    7.389   clock network delay (propagated)
                            3.065   11.398   clock network delay (propagated)
                                    -3.484   slack (VIOLATED)

Hold repair had put seven delay cells on that path.

Changes
-------

* Before the tree, the half-rate mux is joined straight to the divider
  register. Placement had put it behind a small buffer shared with data
  loads, which gave clk_half a slew of 2.4 ns.
* After the tree: a buf_16 at the clk_core pad, the mux copy that the tree
  builder makes merged back, a root buffer and two subtree buffers for
  clk_half, the 121 gated, inverted and SRAM branches that missed the median
  arrival by more than 80 ps moved to taps of matching arrival, the divider
  moved to an early tap, and a source latency on clk_half for the flow's own
  repair.
* Repeaters every 200 um with balanced levels.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - limit
     - stock tree
     - project tree
     - after global route
   * - skew, registers and SRAM clock pins
     - 0.6 ns
     - 4.671
     - 0.486
     - 0.489
   * - skew, fast corner
     - 0.6 ns
     - 2.274
     - 0.327
     - 0.329
   * - largest insertion from the pad
     - 3.5 ns
     - 7.397
     - 3.169
     - 3.172
   * - hold-cell share of cell area
     - 10%
     - 2.07%
     - 2.71%
     - 2.71%
   * - setup WNS / TNS
     -
     - -3.484 / -230.6
     - -0.539 / -0.553
     - -0.539 / -0.555
   * - hold WNS, slow / fast
     -
     - -3.446 / not run
     - -0.626 / -0.345
     - -0.630 / -0.348
   * - global route overflow
     - 0
     -
     -
     - 0 (15.9% of the resources)

The forwarded outputs keep +3.78 ns (eo_data) and +3.30 ns (cc_code) of setup
and +0.23 ns and +0.77 ns of hold at the slow corner.

On the last placement
---------------------

The same stage, now the flow's own (``make cts``, then ``make clock-report``
and ``make report-timing REPORT_STAGE=4_cts``), was run on the placement
after the register read and pulse lane fixes. The first run met the clock
targets and every register path, but left two misses at the ports. Three
changes followed, all in the clock tree stage so that the placement stays
the same:

* spi_mosi into the SPI shift register missed hold by 0.61 ns. With test_mode
  free, the flow also times spi_cs_n and spi_mosi against clk_core through the
  SPI test mux, where their 16 ns budget cannot hold, and hold repair on the
  clk_spi paths was refused for that setup. The stage drops those clk_core
  paths, which functional mode does not have.
* with that change alone, a rerun placed the clk_half registers 0.45 ns
  later than the divider's tap predicted, because the flow's stand-in clock
  starts at the mux with an ideal edge, and the skew rose to 0.66 ns. A
  third pass now reads the sign-off constraints, measures the clk_half
  registers and moves the divider once more by the error.
* the earlier divider tap then put eo_data's hold at -0.53 ns at the slow
  corner. eo_clk passes a falling clk_core edge through the clock pad, two
  placement buffers and the output pad's rising edge, while eo_data leaves on
  the pad's faster falling edge. Two delay cells now stand in front of each
  eo_data and eo_valid pad, which leave over 3 ns of setup.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - first run
     - final run, slow
     - final run, fast
   * - skew, registers and SRAM clock pins
     - 0.6 ns
     - 0.542
     - 0.542
     - 0.344
   * - largest insertion from the pad
     - 3.5 ns
     - 3.209
     - 3.209
     - 1.758
   * - hold-cell share of cell area
     - 10%
     - 2.82%
     - 2.83%
     - 2.83%
   * - worst setup slack
     -
     - -0.24 (irq)
     - -0.24 (irq)
     - +2.61
   * - worst hold slack
     -
     - -0.61 (spi_mosi)
     - +0.05
     - +0.05
   * - eo_data setup / hold
     -
     - +3.59 / +0.41
     - +3.07 / +0.82
     -
   * - cc_code setup / hold
     -
     - +2.59 / +1.16
     - +3.02 / +0.66
     -

Every register path meets at both corners, and irq is the only miss. Global
route was not run on this database.

Open
----

* irq misses setup by 0.54 ns at the slow corner (0.24 ns on the last
  placement). Its budget is an output delay of 0 against clk_core, and the
  path holds about 3.1 ns of tree and 4.9 ns of 30 mA pad into 10 pF. Moving
  the irq register onto the earliest trunk tap was tried on the last
  placement: irq then met setup and the worst setup slack became -0.05 ns,
  but the tap lay 1,746 um from the register, and the skew over the clk_core
  registers rose to 2.32 ns (slow) and 1.20 ns (fast) against the 0.6 ns
  limit. The change was taken back. irq needs a shorter tree to its register
  or a place for the register near the trunk.
* The flow's own view shows -10.2 ns on an SPI request register with
  test_mode free. It does not appear with the sign-off constraints.
* clk_half's source latency in the flow is one early and one late figure,
  which cannot match both corners in one session.
* Global route ran without incremental repair, on the earlier placement
  only. The clock report and the timing reports were the only checks of the
  tree, and the sign-off command was not run on either database.
* The shift and capture modes were not timed after the tree.
