Trial netlist through placement
===============================

The trial netlist was taken through synthesis, pad ring, macro placement,
scan replacement, power grid and placement (``make place``, 8 threads) and
timed at the slow corner with the functional mode's constraints as sign-off
reads them (``make report-timing``: 5% derate, 0.25 ns setup uncertainty,
placement parasitics, ideal clocks).

First placements
----------------

The first two placements of an early RTL snapshot missed by 10.2 ns and 7.1 ns.
The worst paths ran from the delay line's read index to the pulse lane's
trigger sum and feature dump word, through 27 to 51 cells, and from the ADC
receiver's sample index into the baseline lane, through 38 to 41 cells:

::

   slack    levels start                                          end
   -7.136   27     u_delay_b.delayed_index[2]$_DFF_PN0_/Q          u_lane_b.dump_word[14]$_SDFFCE_PN0P_/D
   -7.017   51     u_delay_a.delayed_index[2]$_DFF_PN0_/Q          u_lane_a.trigger_sum[20]$_DFFE_PN0P_/D

These were fixed in the front end's RTL, which was still being written: the
slot counter, the baseline update and the trigger compare were shortened by
pipeline stages. Placement was made timing-driven at the same time.

Trial netlist
-------------

With the fixed RTL and MAC_LANES = 2 the worst register path is a carry in
the MAC lane's accumulator:

::

   u_core.u_unmix.gen_lane[0].u_lane.gen_sum[0].total[50]$_DFFE_PP_/D   7.71   7.87   -0.17 (VIOLATED)
   u_core.u_front.u_lane_a.trigger_sum[20]$_DFFE_PN0P_/D                7.72   7.83   -0.11 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - trial netlist
   * - worst setup slack, register paths
     - -10.18 ns
     - -0.17 ns
   * - worst setup slack, all paths
     - -10.18 ns
     - -1.47 ns (forwarded outputs, below)
   * - setup TNS
     - -2265 ns
     - -17.4 ns
   * - worst hold slack
     - -0.73 ns
     - -0.73 ns
   * - utilization (cells and SRAMs over the core)
     - 59.1%
     - 57.7%

The register paths meet the target of -0.42 ns (5% of the period).

Open
----

The outputs eo_data, eo_valid and cc_code show -1.47 ns. With ideal clocks the
forwarded clocks clk_eo and clk_cc arrive at their ports without the falling
edge register and the output pad that the real clocks pass (about 0.4 ns and
4.4 ns into 10 pF at the slow corner), while the data paths carry their pad.
The flow's own constraints give the forwarded clocks that latency, and the
sign-off constraints read the clocks propagated after the tree, so these
paths can only be judged after clock tree synthesis. They stay open until
then. Timing with propagated clocks on the placed database, without a tree,
was tried and gives meaningless figures (-33 ns, an unbuffered clock net with
10,000 sinks).

Hold misses of up to 0.73 ns sit at the SRAM write data pins, which need about
one delay cell each. They are for hold repair after the tree.

The early sign-off run on this database
(``signoff run signoff/evp_chip.toml --early``) gave SIGNOFF PARTIAL with
lock, exceptions, constrained and sdc passing. It notes 10,127 scan inputs
without a driver, because the chains are not stitched yet.
