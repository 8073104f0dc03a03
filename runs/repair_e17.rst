Repair with the test clock at the trunk and fill between the rails
==================================================================

Variant ``e17`` ran the repair after detailed routing of commit e5943af in the
working tree, at 12 threads, on copies of the clean-checkout run of commit
db0280b: its stages up to global route and the database that its route stage
kept before the repair (``5_2_pre_eco.odb``). ``make eco-rerun VARIANT=e17
NUM_CORES=12`` ran from 05:11 to 05:46, then ``make signoff VARIANT=e17
NUM_CORES=12`` (final report, GDS, seal ring and fill with commit 6030a53,
``signoff run`` with ``--record``, out folder ``build/signoff/evp_chip-e17``,
and the project's own checks with the four-state script of commit fa97c7e).
Commits db0280b to e5943af change only the repair, so up to the repair this
is what a clean checkout builds at 12 threads; no clean checkout of e5943af
was run.

The repair's changes since db0280b:

- before the first round, the half mux's test clock input moves from the core
  tree leaf that the tree builder chose to the trunk beside the mux;
- in the second round, a register whose data pin still misses setup after
  sizing gets a clock delay cell, where its hold, launched setup and the
  latest sink allow.

A trial from the same copies (variant e16) had only the second change. It was
stopped while routing its second round, when the clean checkout's sign-off
showed the port skew in the test modes.

The repair step
---------------

.. list-table::
   :header-rows: 1

   * - view
     - setup (ns)
     - TNS (ns)
     - hold (ns)
   * - before the repair
     - -2.612
     - -48.294
     - -2.177
   * - after the first round
     - -0.138
     - -0.138
     - +0.037
   * - after the second round and antenna repair
     - -0.033
     - -0.033
     - +0.032

.. code-block:: text

   eco: half mux test clock moved from clknet_leaf_52_clk_core_in to clk_core_trunk43611
   eco: 35 clock delay cells, latest sink 2.918 ns, floor 2.348 ns, 1 early pins held by their setup slack
   eco: 351 clock delay cells, latest sink 3.000 ns, floor 2.430 ns, 18 early pins held by their setup slack
   eco: adc_b_data[0] needs 1 more hold delay cells, 0 added at the pad, 1 at u_core.u_front.u_rx_b.overflow_toggle$_DFFE_PN0P_/SCD
   eco: 0 registers' clocks delayed for setup, 0 refused

The trunk's extra load moved the latest sink from 2.918 to 3.000 ns in the
second round's view, so that round's skew step put 351 delay cells on early
pins, against 11 in the clean checkout. Its setup step found no miss after
sizing, but once its nets were routed the multiply lane register that the
clean checkout missed was 0.033 ns short again.

Sign-off
--------

.. code-block:: text

   FAIL  slack        62 of 65 items passed, 343 s
           fail setup/func/slow_1p08V_125C: -0.033076 ns (at least 0), u_core.u_unmix.operand_pass$_DFF_P_/Q to u_core.u_unmix.gen_lane[1].u_lane.partial[0][6]$_DFF_P_/D; 1 of 22183 endpoints miss, by 0.03308 ns in all
           fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row evp_chip:slack:hold/shift/fast_1p32V_m40C: remove the row
           fail pending/hold/capture/fast_1p32V_m40C: nothing fails under the pending row evp_chip:slack:hold/capture/fast_1p32V_m40C: remove the row
   PASS  clocks       24 of 24 items passed, 514 s
   PASS  drc          3 of 3 items passed, 1973 s
   PASS  lvs          24 of 24 items passed, 2508 s
   SIGNOFF FAIL evp_chip (not signed off): 28 passed; failed: slack

Every sign-off check but slack passes. DRC passes with the new fill on every
deck that sign-off runs (main, density, front end, back end, wells), and the
port skew in shift and capture passes, so the mux's test input at the trunk
closed it. The slack check fails on the one setup endpoint and on the two
pending rows for test-mode hold, which no longer fail. Hold is +0.032 ns at
the fast corner in every mode, IR drop 0.644% on VDD and 0.540% on VSS,
clock pin slew at most 113.7 ps at the typical corner, utilization 55.93%,
82,988 placed cells of 1,437,600 um2.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan
     - pass, utilization 55.9%
   * - clock tree, slow corner
     - fails, skew 0.601 ns against 0.6 ns; insertion 3.009 ns, hold
       buffers 3.49%
   * - clock tree, fast corner
     - pass, skew 0.355 ns, insertion 1.441 ns
   * - DC current density
     - pass, worst 0.697 of the limit (a VDD Metal1 rail)
   * - scan shift
     - pass on the routed netlist
   * - four-state
     - pass, 1,245 samples, none with an unknown control output
   * - bad inputs
     - each fails as it must

The skew is set by one SRAM clock pin. Delay line B's second FIFO SRAM sits at
3.009 ns, 0.11 ns after the next sink, behind a leaf buffer at 2.709 ns and
the size-16 slew buffer that the first round put at the pin, whose delay
includes the leaf's long wire (0.300 ns). About a thousand registers sit at
2.408 to 2.5 ns, the earliest (a multiply lane's product register and the
coefficient word) held there by their launched setup slack.

What followed
-------------

The repair's last step (commit 51b0ed4), run alone on this database as
variant ``e18``, gives the short register a clock delay cell on the extracted
routed result (record Last repair step on the routed database). The same
step now also moves the slew buffer of an SRAM clock pin that ends more than
0.57 ns after the earliest sink up one level of the tree, onto the net that
drives its leaf, where the SRAM's own pins leave room for the earlier clock
(commit 30f2fa6). On this database the repair's view then put the SRAM pin at
2.544 ns, before its new wire was routed, and the latest sink at 2.896 ns.
