Clock nets on TopMetal1 (variant f6)
====================================

The remaining spread of ``f5`` before the repair comes from tree nets of the
east branch that run round delay line B's SRAM stack (design review L12).
The SRAMs fill Metal1 and carry their supply pins upright on Metal4, and
Metal5 runs horizontally, so a vertical net between two channels of a stack
can only leave the stack at its side: ``clknet_2_2_1_clk_core_in_regs``
routes 750 um for a half-perimeter of 269 um, 486 um of it on Metal5 to the
stack's edge and back. TopMetal1 is vertical, lies above the SRAMs, carries
only the power grid's straps (2.2 um every 75.6 um), and has a fiftieth of
Metal4's resistance per micron at its minimum width. Variant ``f6`` (branch
``f6``, commit d1af4ac) is ``f5`` with one change: at global route, clock
nets may use Metal2 to TopMetal1, signal nets Metal2 to Metal5 as before
(``set_routing_layers -clock``, kept in the database).

Clock tree at global route
--------------------------

Both databases below come from ``f5``'s tree stage (``4_cts.odb``), routed
globally with the flow's own settings (``f6b`` as ``f5``, ``f6`` with the
clock layers), then read by ``make clock-report`` with the global-route
parasitics that ``estimate_parasitics -global_routing`` wrote, before any
repair. Slow corner unless marked; ``constraints/func.sdc``.

.. list-table::
   :header-rows: 1

   * - figure
     - f6b (clock nets to Metal5)
     - f6 (clock nets to TopMetal1)
   * - clk_core registers (ns)
     - 2.836 to 3.624
     - 2.829 to 3.388
   * - SRAM clock pins (ns)
     - 2.997 to 3.626
     - 2.972 to 3.078
   * - clk_half registers (ns)
     - 2.903 to 2.946
     - 2.902 to 2.951
   * - skew (ns)
     - 0.790 (FAIL)
     - 0.560
   * - insertion (ns)
     - 3.626 (FAIL)
     - 3.388
   * - skew, fast corner (ns)
     - 0.637 (FAIL)
     - 0.375
   * - insertion, fast corner (ns)
     - 1.901
     - 1.638
   * - TopMetal1 usage
     - none
     - 2.92% (485 guide boxes)
   * - overflow
     - 0
     - 0

The late tail falls by 0.24 ns at the slow corner and the earliest sinks
stay where they were, so the change acts where the detours were. The
global-route estimate reads ``f5``'s tree wider than its extraction did
(0.790 ns here, 0.668 ns extracted before the repair), so neither figure is
an extracted one.

Global route stage
------------------

``make route`` of ``f6`` (6 threads) ran the global route stage in full. Its
repair, in the flow's own view at the end of the stage: setup WNS -0.712 ns
(end-point TNS -16.3 ns in the repair's last line), hold +0.054 ns after 21
hold buffers, overflow 0; ``f5`` read -0.716 ns and -0.181 ns there. The
setup repair took 4,726 s, beside other runs on the machine.

Detailed routing then stopped at once:

.. code-block:: text

   [ERROR DRT-0155] Guide in net net44132 uses layer TopMetal1 (12) that is outside
   the allowed routing range [Metal2 (4), Metal5 (10)] with via access on [Metal1 (2)].

The detailed router takes its layer range from the signal layers alone, so
the clock range of global route does not reach it, and its own
``-top_routing_layer`` is withdrawn in this OpenROAD (DRT-0510: "Use
set_routing_layers command instead"). A probe on ``f6``'s ``5_1_grt.odb``
(4 threads) raised the signal range to TopMetal1 after global route
(``set_routing_layers -signal Metal2-TopMetal1``), so that the signal guides
stay on Metal2 to Metal5 as global route laid them: the router completed pin
access and track assignment and started its first detailed-routing
iteration, and the probe was stopped there. Whether the router then keeps
signal nets off TopMetal1, and whether the repair's incremental global route
keeps them off it with that range, was not seen.

Detailed routing with the raised signal range
---------------------------------------------

Commit 8c53143 on the branch ``f6`` raises the signal range to TopMetal1 for
the detailed router alone (``PRE_DETAIL_ROUTE_TCL``) and lowers it to Metal5
again before every global route of the repair after routing, its
incremental ones and the antenna repair's among them. ``make route`` of
``f6`` (6 threads) ran from the ``5_1_grt.odb`` of the global route stage
above.

The first detailed route needed 34 iterations to reach 0 violations, where
``f5`` needed 6 (about 1 h 55 min against 35 min). The violations that held
on were shorts between the address nets of delay line A's third and fourth
SRAMs (A_ADDR[0] to [4]) and the SRAMs' Metal4 supply pins near their pins,
and, in the first iterations, shorts on TopMetal1.

Signal nets did not stay off TopMetal1. Read from ``5_2_pre_eco.odb``,
routed lengths per net from the database's wire paths:

.. list-table::
   :header-rows: 1

   * - nets with wire on TopMetal1
     - nets
     - TopMetal1 length (um)
     - longest (um)
   * - clock
     - 40
     - 13,396
     - 597 (clknet_7_40_0_clk_core_in_regs)
   * - signal
     - 400
     - 110,339
     - 827 (net33822)

The cause lies before the detailed router: the guides that the global route
stage wrote (``route.guide``) have 499 boxes on TopMetal1, 451 of them on
413 signal nets (data nets such as u_core.record_header[36], the delay lines'
write index and value nets, scan lockup outputs and repair buffers' nets), and
48 on clock nets. The global router thus gave signal nets TopMetal1 once the
clock range reached it, although the signal range stops at Metal5; the
earlier count of 485 TopMetal1 guide boxes at global route above is of the
same kind and was not split by net type. The total routed wire is
4,455,342 um (Metal2 1,101,964, Metal3 1,549,708, Metal4 1,078,302, Metal5
602,915, TopMetal1 122,450), against 4,756,865 um on ``f5``'s first route
with nothing on TopMetal1.

Routed, before the repair, in the repair's first extraction:

.. code-block:: text

   eco: timing before the repair
   worst slack max -0.316
   tns max -0.544
   worst slack min -0.044
   eco: 0 clock pins buffered and 0 of their buffers made stronger for slew
   eco: 0 clock delay cells, latest sink 2.921 ns, floor 2.351 ns, 0 early pins held by their setup slack
   eco: adc_b_data[1] needs 1 hold delay cells, its setup slack 0.730 ns allows 0
   eco: adc_b_data[0] needs 1 hold delay cells, its setup slack 0.873 ns allows 0

``make clock-report CLOCK_STAGE=5_2_pre_eco`` with that extraction
(``5_2_eco_before.slow.spef`` and ``.fast.spef``):

.. list-table:: Routed, before the repair
   :header-rows: 1

   * - figure
     - f5
     - f6
   * - setup WNS / TNS (ns)
     - -0.554 / -6.0
     - -0.316 / -0.5
   * - hold WNS (ns)
     - -0.020
     - -0.044
   * - clock delay cells the repair plans
     - 26
     - 0
   * - clock pins buffered for slew
     - 3
     - 0
   * - clk_core registers, extracted (ns)
     - 2.425 to 3.093
     - 2.389 to 2.921
   * - SRAM clock pins, extracted (ns)
     - 2.554 to 2.999
     - 2.549 to 2.638
   * - clk_half registers, extracted (ns)
     - 2.749 to 2.794
     - 2.722 to 2.766
   * - clock skew / insertion, extracted (ns)
     - 0.668 (FAIL) / 3.093
     - 0.532 / 2.921
   * - clock skew / insertion, extracted, fast corner (ns)
     - 0.384 / 1.508
     - 0.231 / 1.342

The late tail of ``f5`` (delay line B's delayed_value registers at 3.0 to
3.093 ns) is gone: at the slow corner 38 sinks lie from 2.9 ns, and the
band's ends are 51 sinks under 2.5 ns (u_baseline_a, u_delay_a, u_unmix and
u_sort registers from 2.389 ns) and u_unmix's result_abundances registers at
2.921 ns. The tree meets the 0.6 ns target extracted before any repair cell,
without the repair's skew step, which acts on pins more than 0.57 ns ahead,
but not the aim of 0.45 ns. The setup figure also gains from the 400 signal
nets on TopMetal1, so it is not the clock change's alone.

Repair after routing
--------------------

The repair's first round on ``f6`` ended, in its own view on the extraction
of that round's routes:

.. code-block:: text

   eco: timing first the repair
   worst slack max -0.165
   worst slack min 0.042

where ``f5``'s first round ended at +0.052 ns and -0.002 ns. The first round
rerouted 3,680 nets (184 new); how that reroute changed the use of TopMetal1,
and why the round closed less setup than on ``f5``, was not read.

The second round added one clock slew buffer and three ADC chain cells, each
in front of a load pin (``pin_hold_*``), then stopped in its setup
repair (four endpoints, -0.165 ns):

.. code-block:: text

   [ERROR DRT-0073] No access point for pin_hold_1/A (sg13g2_dlygate4sd3_1).
   Command terminated by signal 6
   Elapsed time: 3:13:23

A chain cell in front of a load pin is placed at the pin and legalized only
when the round routes, and the setup repair's incremental global route needs
pin access to every cell (design review L15). Commit c8aa32a on the branch
``f6`` legalizes those cells before the setup repair. ``make eco-rerun`` of
``f6`` (6 threads) ran the repair again on the kept ``5_2_pre_eco.odb`` from
21:28 UTC: its figures before the repair were the route stage's (setup
-0.316 ns, hold -0.044 ns, no clock delay cell), and its first round's
routing (3,740 nets losing their wires, 184 new) was under way when the
session's landing stopped it. So ``f6`` still has no repaired result.

Not run
-------

No final stage, sign-off or stricter antenna deck of ``f6``. Whether the
TopMetal1 wires, signal and clock, pass sign-off's DRC and the stricter
antenna deck is open.
