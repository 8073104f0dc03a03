Closure variants on main (c1 and c2)
====================================

The records of variants ``f1`` to ``f6`` and of the candidate flow (Causes
of the routed timing gap, Clock tree spread on the f2 placement, The early
clk_half branch and the clock wire estimate (variant f5), Antenna diodes at
gates near the limit (variant f5g), Clock nets on TopMetal1 (variant f6) and
Clean checkout of the candidate flow (branch adopt)) name commits on the
branches ``closure``, ``adopt`` and ``f6``. Those branches are not part of
this repository's history, which holds main alone, so their flow code
cannot be checked out or built again. Their figures stand as the records
give them.

Commit 70b205b writes their changes again on main, from those records, as
variants of the main flow. ``base``, the signed-off flow of release 1.0,
does what it did: each change is taken only where ``flow/config.mk`` sets
``CLOSURE_FLOW``, that is for ``c1`` and ``c2``.

What c1 holds
-------------

.. list-table::
   :header-rows: 1

   * - change
     - where
     - from
   * - wire estimates fitted to extraction (Metal4 and Metal5), clock
       estimate fitted to long clock nets, capacitance 1.12 times slow and
       0.88 times fast, in every stage that loads the design
     - ``flow/wire_rc.tcl`` (``LAYER_PARASITICS_FILE``)
     - f2, f5
   * - the ADC inputs' setup paths to clk_core dropped in the repair after
       the tree
     - ``flow/cts_post.tcl``
     - f1
   * - the re-tap step keeps a pin's own net as a candidate at any distance
     - ``flow/cts_post.tcl``
     - f4 (design review L8)
   * - the clk_half root wire cut into 0 to 8 sg13g2_buf_16 stages, the
       count that lands the clk_half registers nearest the clk_core median
       with ``constraints/func.sdc``
     - ``flow/cts_post.tcl``
     - f5 (design review L10)
   * - a buffer on the half-rate mux's select, and a diode at each SRAM
       signal input that a cell drives, before global routing
     - ``flow/global_route.tcl``
     - f2 (design review L4, L6)
   * - new repair cells legalized before each setup repair after routing
     - ``flow/eco.tcl``, ``flow/eco_procs.tcl``
     - f6's fix for DRT-0073 (design review L15), here before both rounds'
       setup repair
   * - a diode at every gate over 90% of a metal layer's limit in the
       router's check, at the end of the repair, the changed nets routed
       again and extracted
     - ``flow/eco.tcl``, ``flow/antenna_gates.tcl``
     - f5g (design review L13)

The code is new, so ``c1`` is not ``f5`` built again: its databases are its
own, and its figures are compared with ``f5``'s below as figures of a
different build. ``c2`` is ``c1`` with every net, clock and signal, allowed
up to TopMetal1 in global and detailed routing, with the technology LEF's
TopMetal1 figures in the wire estimate (see Variant c2).

Run
---

``make signoff VARIANT=c1`` ran in this checkout at the pinned 8 threads from
23:25 UTC on 2026-12-23 (synthesis and placement from 23:04 by
``make place``), with an empty build folder. Beside it ran ``c2`` (4
threads, from ``c1``'s clock tree database) and a 12-thread build of ``c1``
in a second clone (see Thread count), the last two at a lower priority. The
first start of the clock tree stage stopped on an error in the clk_half
repeater step (it looked its buffers up by the names given to
``insert_buffer``, which adds a number); the step now finds them by
connection, and the stage ran again from ``3_place.odb``.

Figures by stage, against ``f5``'s records (a different build, see above).
Clock figures are from ``make clock-report``: at the tree stage with the
platform's wire figures, at global route with the global-route parasitics of
a route repeated on ``5_1_grt.odb`` (``estimate_parasitics -global_routing``
with the variant's own estimates), and routed with the repair's first
extraction. The flow's view is the last line of each stage's repair; the
sign-off view is ``make report-timing`` with ``constraints/func.sdc`` and
placement estimates. Slow corner unless marked.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - f5 (record)
     - c1
   * - 4_cts
     - clk_half repeaters kept
     - 6
     - 7 (registers at 2.951 ns for a median of 2.917 ns)
   * - 4_cts
     - clock spread / insertion (ns)
     - 0.536 / not given
     - 0.598 / 3.282
   * - 4_cts
     - clock spread / insertion, fast (ns)
     - 0.380 / not given
     - 0.412 / 1.800
   * - 4_cts
     - setup after the repair, WNS / TNS (ns)
     - -0.472 / -0.5
     - -0.457 / -0.7
   * - 4_cts
     - hold after the repair, WNS (ns)
     - -1.269
     - +0.050 (611 hold buffers)
   * - 5_1_grt
     - setup after the repair, WNS / TNS (ns)
     - -0.716 / -21.1
     - -0.989 / -35.1 (303 endpoints)
   * - 5_1_grt
     - hold after the repair, WNS (ns)
     - -0.181
     - +0.050 (610 hold buffers)
   * - 5_1_grt
     - overflow, usage
     - 0
     - 0, 16.19%
   * - 5_1_grt
     - sign-off view, setup WNS / TNS (ns)
     - -0.414 / -1.724
     - -0.236 / -0.916
   * - 5_1_grt
     - sign-off view, hold WNS (ns)
     - +0.152
     - +0.166
   * - 5_1_grt
     - sign-off view in capture mode, hold WNS (ns)
     - -0.222
     - +0.073
   * - 5_1_grt
     - clock spread / insertion, global-route parasitics (ns)
     - not read (f6b, f5's tree: 0.790 / 3.626)
     - 1.026 / 3.921 (FAIL both)
   * - route
     - detailed router, first pass
     - 22,928 violations, 0 after six iterations
     - 22,423 violations, 0 after eight iterations (26 held through the two
       guide-tile iterations); then 18 antenna
       violations, repaired in two rounds of the stage's antenna loop
   * - 5_2_pre_eco
     - setup WNS / TNS before the repair (ns)
     - -0.554 / -6.0
     - -0.376 / -1.6
   * - 5_2_pre_eco
     - hold WNS before the repair (ns)
     - -0.020
     - -0.022
   * - 5_2_pre_eco
     - clock delay cells the repair plans; clock pins buffered for slew
     - 26; 3
     - 6; 4
   * - 5_2_pre_eco
     - clock spread / insertion, extracted (ns)
     - 0.668 (FAIL) / 3.093
     - 0.592 / 2.861
   * - 5_2_pre_eco
     - clock spread / insertion, extracted, fast (ns)
     - 0.384 / 1.508
     - 0.278 / 1.289
   * - 5_2_pre_eco
     - clk_core registers / SRAM clock pins / clk_half registers, extracted (ns)
     - 2.425 to 3.093 / 2.554 to 2.999 / 2.749 to 2.794
     - 2.268 to 2.853 / 2.421 to 2.661 / 2.828 to 2.861

The flow's own view at global route is worse than ``f5``'s, and its worst
endpoints are multiply-lane registers of the unmixing unit; the sign-off view
at the same stage is better (-0.236 ns against -0.414 ns), and no hold miss
is left in either mode. The global-route parasitics read the tree far wider
(1.026 ns, with delay line A's fourth FIFO SRAM at 3.921 ns and u_rx_a's
registers at 3.74 ns the latest) than the extraction after routing does
(0.592 ns): that estimate is not a guide to the routed tree on this
placement. Routed, ``c1`` comes within 0.376 ns of setup before the repair
(the aim is about 0.3 ns), has no hold miss beyond 22 ps, and its extracted
tree meets the 0.6 ns target before any repair cell, though not the 0.45 ns
aim; the latest sinks are the clk_half registers (2.861 ns) and the earliest
clk_core registers come at 2.268 ns.

Variant c2
----------

``c2`` took ``c1``'s databases up to the clock tree stage (``4_cts.odb``,
copied), so its placement and tree are ``c1``'s, and ran the global route
stage with Metal2 to TopMetal1 for every net (4 threads, beside ``c1``).
Its first attempt routed on Metal2 to Metal5 as ``c1`` did: the copied
database keeps the range that the floorplan stage stored, so
``flow/global_route.tcl`` now sets the range itself when
``MAX_ROUTING_LAYER`` is TopMetal1.

.. list-table:: Global route stage, same placement and tree
   :header-rows: 1

   * - figure
     - c1 (to Metal5)
     - c2 (to TopMetal1)
   * - total global-route wire before the repair (um)
     - 6,158,412
     - 5,937,415
   * - TopMetal1 usage
     - none
     - 5.47% (550 signal and 44 clock nets with TopMetal1 guides, 608 and
       47 guide boxes)
   * - overflow
     - 0
     - 0
   * - setup after the repair, flow's view, WNS / TNS (ns)
     - -0.989 / -35.1
     - -0.893 / -27.1 (218 endpoints)
   * - hold buffers of the repair
     - 610
     - 221
   * - sign-off view, setup WNS / TNS (ns)
     - -0.236 / -0.916
     - -0.054 / -0.156
   * - sign-off view, hold WNS (ns)
     - +0.166
     - +0.049
   * - clock spread / insertion, global-route parasitics (ns)
     - 1.026 / 3.921
     - 0.607 / 3.445
   * - the same, fast corner (ns)
     - 0.782 / 2.132
     - 0.445 / 1.770

On the same tree the global-route parasitics read 0.42 ns less spread and
0.48 ns less insertion with TopMetal1 open, as ``f6`` read 0.23 ns less on
``f5``'s tree. Here the signal nets' use of TopMetal1 is the designed one
(the range and the wire estimate include it), where ``f6``'s was not. Its
route stage was started at 4 threads and a lower priority, and stopped at
03:10 UTC in its first detailed-routing iteration (23,159 violations after
it), to give the cores to ``c1``'s repair, so ``c2`` has no routed figure.

Thread count
------------

A second clone of commit 70b205b, with an empty build folder of its own,
built ``c1`` at 12 threads (``make -f $FLOW_HOME/Makefile ...
NUM_CORES=12`` at a lower priority, from 00:33 UTC) up to the routed
database that the repair starts from, and was stopped there at 03:28.
The md5 sums of its stage databases against the 8-thread build above:

.. list-table::
   :header-rows: 1

   * - database
     - 8 threads
     - 12 threads
   * - ``1_synth.odb``
     - baf991e0f76c7ad4c1c9761dd4bf6068
     - same
   * - ``2_floorplan.odb``
     - afa9c053ac781880774b5297d3242a4e
     - same
   * - ``3_3_place_gp.odb``
     - ea596816e4e968b9bb2d98c04a24d242
     - same
   * - ``3_place.odb``
     - 6c2e0484a3d97952fe2d7b80e22ac5eb
     - same
   * - ``4_cts.odb``
     - 56ee266169f6565ff715859a8e46a0bc
     - same
   * - ``5_1_grt.odb``
     - fd88fd23c4944a80a07bc49a882cffed
     - 5e1c82e1a73ff8f2c4c8692b5436326f
   * - ``5_2_pre_eco.odb``
     - f0a68372a01055b8fb4e15e8fd48a4e2
     - same

The two global route stage logs are the same line for line apart from
times and the database's checksum, and the routed databases are identical
again, as the candidate flow's were at 6 and 8 threads; what differs in
``5_1_grt.odb`` was not traced. The repair after routing was not compared
at 12 threads. The Makefile's pin is raised from 8 to 12 on this showing, so
that a clean-checkout run, which took about 5.5 h at 8 threads beside trial
runs in the release builds, has more of the machine; no run at the new
count has been timed on an idle machine, and release 1.0 has not been built
at 12.

Repair after routing
--------------------

The repair's own lines, each on the extraction named (slow corner for
setup):

.. code-block:: text

   eco: timing before the repair      worst slack max -0.376  tns -1.584  min -0.022
   eco: 4 clock pins buffered for slew; 6 clock delay cells, latest sink 2.853 ns
   eco: 3 ADC inputs delayed by 3 delay cells
   eco: first, 2835 nets lose their wires, 282 nets are new
   eco: timing first the repair       worst slack max -0.185  tns -0.930  min 0.068
   eco: 4 clock delay cells, latest sink 2.859 ns, 1 early pins held by their setup slack
   eco: 8 registers' clocks delayed for setup, 0 refused
   eco: second, 3556 nets lose their wires, 21 nets are new
   eco: timing after the repair       worst slack max 0.021   tns 0.000   min 0.048
   eco: 0 setup misses left
   eco: delay line B's FIFO 1 SRAM clock pin at 2.869 ns: its slew buffer moved up one level
   eco: last, 3836 nets lose their wires, 0 nets are new
   eco: timing last the repair        worst slack max 0.020   tns 0.000   min 0.070
   eco: 44 gates over 90% of an antenna limit in 416979 layer figures
   eco: 44 antenna diodes at gates near the limit
   eco: antenna, 3829 nets lose their wires, 0 nets are new
   (route 4,039 to 0 violations; the router's check found 1 net, 1 diode, routed again, 0 nets)
   eco: timing antenna the repair     worst slack max 0.021   tns 0.000   min 0.067

The eight setup-skew delay cells of the second round went on the clocks of
the unmixing unit's multiply-lane registers (``partial``), which were also
the worst endpoints at global route. The layer figures counted are those
with a limit on a metal layer (``f5g``'s record counted 828,569 on ``f5``'s
database in its own way, so the two counts are not comparable).

Cells changed by the repair, by instance name and master between
``5_2_pre_eco.odb`` and ``5_2_route.odb``, fill and decap cells left out
(``openroad -python`` on the two databases):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (record)
     - f5 (record)
     - c1
   * - instances before the repair
     - 82,055
     - 84,319
     - 84,579
   * - added
     - 779
     - 641
     - 472 (169 sg13g2_antennanp, 159 sg13g2_dlygate4sd3_1, 104
       sg13g2_buf_8, 19 sg13g2_buf_4, 18 sg13g2_dlygate4sd1_1, 3
       sg13g2_buf_16)
   * - resized
     - 132
     - 108
     - 77
   * - share changed
     - 1.11%
     - 0.89%
     - 0.65%

``make clock-report CLOCK_STAGE=5_2_route`` on the repaired database with
the antenna step's extraction (the flow's extraction, not sign-off's):

.. code-block:: text

   group         sinks earliest   latest
   register      10133    2.274    2.847
   macro            12    2.401    2.659
   clk_half         20    2.831    2.869
   pass skew             0.594 ns (limit 0.6)
   pass insertion        2.869 ns from the clk_core pad (limit 3.5)
   pass hold_buffers     3.27% of 1439843 um2 in 2890 cells (limit 10%)
   fast corner: skew 0.286 ns, insertion 1.299 ns

Weaknesses read from these figures:

* The setup margin after the repair is +0.021 ns in the flow's extraction
  (``f5``'s record: +0.093 ns), held by the eight clock delay cells of the
  second round; sign-off has not read it.
* The skew after the repair is 0.594 ns against the 0.6 ns target. The
  repair's skew step acts only on pins more than 0.57 ns ahead of the latest
  sink, the latest sinks are now the clk_half registers (2.869 ns, by the
  seven repeaters), and one early register was held by its setup slack, so
  the repair closes the band no further than its own threshold. The
  repeater count that lands the clk_half registers' mean at the clk_core
  median on estimates puts them at the late end once extracted (2.83 to
  2.87 ns against a clk_core band of 2.27 to 2.85 ns).
* The route stage took 4 h 22 min (8 threads, beside the 12-thread clone
  and ``c2``, with the load over 20 on 15 cores for most of it).

Not run
-------

The final stage wrote ``6_final.odb`` and ``6_final.gds``; the session's
landing stopped the run at 04:40 UTC while the seal ring and fill were
drawn, so ``c1`` has no sealed GDS, no sign-off, no project checks after
routing and no stricter antenna deck. ``runs/routed_layout_c1.png`` is
``c1``'s final GDS drawn by ``flow/routed_picture.py`` (colours as in the
README's picture): the logic still stands in a column in the middle of the
core between the SRAM stacks, with the core's corners empty, as in the main
flow; no change here addresses that. Nothing here was
run from a clean checkout at the new pin of 12 threads. ``c2`` has no routed
result. The global-route clock figures were read with the variant's own
estimates on a repeated route, not on the stage's own route.
