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

Not run
-------

No detailed route, extraction, repair after routing or sign-off of ``f6``.
Whether TopMetal1 clock wires pass sign-off's DRC and the stricter antenna
deck is open, as is the clock report's reading on extracted wires.
