Causes of the routed timing gap
===============================

The clean-checkout build of commit 47d2908 (``make signoff``, 8 threads, from
16:35) was read stage by stage with the functional mode's sign-off
constraints at the slow corner, to find why the routed result before the
repair misses setup by 2.6 ns while placement read a few tenths. Its route
stage repeated the figures of the earlier 12-thread build of ecaef49 to the
picosecond (setup -2.612 ns, TNS -48.3 ns, hold -2.177 ns before the repair),
so the causes below hold for both. The paths were read with the project's own
OpenSTA sessions on the saved databases (placement estimates, a global route
repeated on ``5_1_grt.odb`` with the flow's layer settings, and the repair's
own extraction of ``5_2_pre_eco.odb``, scaled to the slow corner as the repair
scales it).

.. list-table:: Present flow, stage by stage
   :header-rows: 1

   * - stage
     - worst setup (ns)
     - TNS (ns)
     - worst hold (ns)
     - source
   * - placement, ideal clocks
     - -0.526 on registers (-1.779 on the forwarded outputs)
     - -32.0
     -
     - ``make report-timing``
   * - clock tree, after its repair
     - -0.705
     - -7.9
     - -2.371 in the flow's test-mode view, 1,477 endpoints
     - stage log and own session
   * - global route, after its repair
     - -0.562
     - -6.8
     - -2.390, 752 endpoints left
     - stage log
   * - detailed route, before the repair
     - -2.612
     - -48.3
     - -2.177
     - repair log, extracted
   * - after the repair
     - +0.052 in the earlier build
     -
     - +0.056
     - sign-off

The repair after routing in this build changed about 820 cells of 82,600
(11 clock slew buffers, 46 clock delay cells, 120 resized cells, 63 stronger
buffers, 166 buffered drivers, 244 hold buffers and 166 ADC delay cells), so
it carries the closure at about 1% of the cells.

ADC inputs in the test modes
----------------------------

The repair after the clock tree sees scan_en and test_mode free and the
tester's minimum input delay of 0 against clk_core on the ADC inputs, which
reach the ADC word registers through the test clock muxes about 2.3 ns after
the pad. It could not delay them: the flow's crossing bound of 8 ns from the
ADC clocks to clk_core applied to the inputs as well (their ADC input delay
of 4.5 ns leaves 3.5 ns for the pad and any delay), so the repair stopped with
the misses in place and the repair after routing added 166 delay cells on the
routed wires.

.. code-block:: text

   [INFO RSZ-0046] Found 1477 endpoints with hold violations.
       final |       0 |     851 |            0 |    +1.1% |  -2.371 | -500.864 | u_core.u_front.u_rx_b.fifo_word[0][10]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The fix drops the setup check from the ADC inputs to clk_core in the repair
after the clock tree (``flow/cts_post.tcl``), as it already did for the SPI
inputs. The test modes time that setup at the tester's 40 ns in sign-off, and
the functional setup from each input to its ADC clock still bounds the delay.
On the same placement (variant f1) the repair after the tree ended with hold
met (+0.050 ns, TNS 0) and global route with +0.051 ns after 113 hold buffers,
against -2.390 ns in the present flow.

Detours around the SRAM stacks
------------------------------

The worst path before the repair is delay line B's word select, from
``select_index[2]`` to ``delayed_value[13]``. The same path read +1.130 ns with
placement estimates on the routed database and -2.612 ns extracted:

.. list-table::
   :header-rows: 1

   * - net driver
     - pins
     - half-perimeter (um)
     - routed length (um)
     - estimated (pF)
     - extracted, slow (pF)
   * - ``_171175_`` (inv_1)
     - 7
     - 792
     - 1,896
     - 0.172
     - 0.375
   * - ``_171385_`` (nand3_1)
     - 2
     - 582
     - 1,106
     - 0.104
     - 0.226
   * - ``_171407_`` (a22oi_1)
     - 2
     - 362
     - 439
     - 0.066
     - 0.108

The placer put the word select's gates in the channels between delay line B's
macros and in the front-end gap (the nand3 at 2351, 1693 um in the upper
channel and the a22oi at 2090, 1372 um in the gap), while the register sits at
the stack's inner edge (1839, 1255 um). The SRAMs block Metal1 to Metal4, so a
net from the upper channel to the gap must leave the stack at its end and come
back: 1,106 um of wire for 582 um of half-perimeter. The placer's wire model
does not see the blockage, and drivers of size 1 were left on these nets
because the estimates showed 1.1 ns of slack.

Wire estimates against extraction
---------------------------------

Global route does see the detours, but its estimate is low as well. A fit of
the extracted wire capacitance and resistance of 5,103 routed nets of
``5_2_pre_eco.odb`` (nominal extraction) against their routed length per layer
gives:

.. list-table::
   :header-rows: 1

   * - layer
     - routed length in the sample (um)
     - extracted (fF/um)
     - platform estimate (fF/um)
     - extracted (ohm/um)
     - platform estimate (ohm/um)
   * - Metal2
     - 56,254
     - 0.133
     - 0.169
     - 4.49 (with the vias of short nets)
     - 2.54
   * - Metal3
     - 74,813
     - 0.173
     - 0.183
     - 1.62
     - 1.54
   * - Metal4
     - 56,402
     - 0.154
     - 0.166
     - 0.87
     - 0.63
   * - Metal5
     - 37,363
     - 0.177
     - 0.086
     - 1.06
     - 0.68

Metal5 runs over the SRAMs' own metal and under the TopMetal1 straps, and the
platform's estimate gives it half the capacitance found. The slow corner
adds 12% to every extracted capacitance (the repair scales its extraction so,
to match sign-off), which no estimate before routing carried. On the word
select net above, global route estimated 0.135 pF where extraction found
0.226 pF at nominal.

The fix (``flow/wire_rc.tcl``, sourced before each step that times) sets the
fitted Metal5 capacitance and Metal4 and Metal5 resistance, keeps the
platform's other figures, and scales capacitance by 1.12 at the slow corner
and 0.88 at the fast one, for every layer and for the signal and clock wire
estimates of placement.

While the estimates grew, global route's repair_design stopped on the
test_mode net, whose loads include the half-rate mux's select pin, dont_touch
since the clock tree stage:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core.u_clocks.u_half_mux.u_cell/S' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net43209

The mux's select now gets a buffer of its own beside the mux before global
routing (``flow/global_route.tcl``).

Variant f2
----------

Variant f2 holds the ADC input fix, the fitted wire estimates, the select
buffer and the SRAM input diodes of the stricter antenna check, placed anew
from the same floorplan.

.. list-table:: Variant f2 against the present flow, same floorplan
   :header-rows: 1

   * - stage
     - present flow (47d2908)
     - f2
   * - clock tree, setup after its repair
     - -0.544 ns (cc_code[7] scan input)
     - -0.973 ns (cc_code[4] scan input), 2 endpoints
   * - clock tree, hold after its repair
     - -2.371 ns, TNS -500.9 ns
     - +0.014 ns, 772 hold buffers
   * - global route, setup before its repair
     - 599 endpoints
     - -2.375 ns, TNS -96.6 ns, 997 endpoints
   * - global route, setup after its repair
     - -0.562 ns, TNS -6.8 ns
     - -0.788 ns (the same scan input), TNS -10.3 ns, 77 endpoints
   * - global route, hold after its repair
     - -2.390 ns, 752 endpoints
     - -0.098 ns, TNS -2.4 ns, 341 hold buffers
   * - global route usage
     - 16.13%, no overflow
     - 16.24%, no overflow
   * - detailed route, first pass
     - 23,035 violations
     - 23,149 violations, 0 after the sixth pass
   * - detailed route, setup before the repair
     - -2.612 ns, TNS -48.3 ns
     - -0.799 ns, TNS -6.6 ns
   * - detailed route, hold before the repair
     - -2.177 ns
     - -0.011 ns
   * - ADC delay cells in the repair
     - 166
     - 0
   * - clock skew before the repair, slow corner, extracted
     - 0.628 ns, latest sink 2.918 ns
     - 0.783 ns, latest sink 3.042 ns

With the fitted estimates global route reads the detours and the Metal5
capacitance before routing (-2.375 ns before its repair, where the present
flow read about -0.7 ns), and its repair sizes 611 drivers up and adds 701
buffers against them. The worst setup left at global route is the path from a
lock-up latch into the charge output's scan input, which only the flow's own
view times at 8.333 ns (scan_en free); sign-off times shift at 40 ns.

Routed, f2 comes within 0.8 ns of setup before the repair (TNS -6.6 ns
against -48.3 ns) and within 11 ps of hold, and the repair needs no ADC delay
cell. Its clock tree is worse, though: 0.783 ns of extracted skew at the slow
corner before the repair (``make clock-report`` on the repair's own extraction
of ``5_2_pre_eco.odb``), against 0.628 ns in the present flow, with 1,237
register and SRAM clock pins more than 0.57 ns ahead of the latest sink. The
repair's skew step refuses to add that many delay cells:

.. code-block:: text

   eco: timing before the repair
   worst slack max -0.799
   tns max -6.593
   worst slack min -0.011
   eco: 1237 clock pins are over 0.57 ns ahead of the latest sink (3.042 ns); no delay cells added
   eco: 0 ADC inputs delayed by 0 delay cells

The clock wire estimate was raised in f2 with the signal estimates (0.165
fF/um, scaled by corner, against the platform's 0.145). A variant f3 built
the tree again on f2's placement with the platform's clock estimate, and
``make clock-report CLOCK_STAGE=4_cts`` read 0.819 ns for f3 and 0.814 ns for
f2 at the slow corner (3.498 ns of insertion in both, 0.436 and 0.438 ns at
the fast corner), against 0.688 ns for the present flow at that stage. The
clock estimate is therefore not the cause; the spread comes with f2's new
placement and its larger repair, and was not traced further in this session.
f2's repair after routing, its final database and a sign-off
run had not finished when this record was written, so f2 is not adopted and
stays on the branch ``closure`` (commit db0afe4).

Stricter antenna deck on 47d2908
--------------------------------

``make antenna-strict`` ran on the final GDS of the clean checkout of 47d2908
(about 55 minutes on the shared machine) and failed as expected:

.. code-block:: text

   FAIL 24 markers on 4 rules, 6 gates

The six gates are those of the three nets in the open items: ``net34174``
into the output queue SRAM's ``A_DIN[18]`` (201.9), ``_089437_`` into
``place34152/A`` (200.6, Metal2 80.3, Metal3 85.3, Metal4 34.3) and
``net33646`` into ``hold46808/A`` (200.6, Metal3 186.6). Each gate reaches its
driver only through Metal5. The deck has not run on f2's GDS.

Diodes at the six gates
-----------------------

Commit ebf6c26 gives each gate of the three nets an antenna diode
(``sg13g2_antennanp``) in the repair after routing, before its second round is
routed, from the list in ``flow/antenna_gates.tsv``. The clean checkout of
that commit (release 1.0 candidate, 8 threads) placed them as listed:

.. code-block:: text

   eco: diode antenna_gate_0 at u_core.u_event_out.u_queue_ram.u_macro/A_DIN[18] on net34174
   eco: diode antenna_gate_1 at place34152/A on _089437_
   eco: diode antenna_gate_2 at hold46808/A on net33646
   eco: second, 3605 nets lose their wires, 33 nets are new

Up to that step the build repeated 47d2908's exactly (same placement and tree
databases, same repair log lines). ``make antenna-strict`` then ran on its
final GDS beside sign-off and found nothing (deck finished in 52.9 minutes):

.. code-block:: text

   PASS no marker on 31 rules

.. list-table:: Before and after the diodes
   :header-rows: 1

   * - figure
     - 47d2908
     - ebf6c26
   * - stricter antenna deck
     - 24 markers on 6 gates
     - no marker
   * - setup / hold after the repair (ns)
     - +0.052 / +0.056
     - +0.052 / +0.054
   * - clock skew / insertion, slow, extracted (ns)
     - 0.570 / 2.940
     - 0.569 / 2.939
   * - placed cells
     - 82,648
     - 82,649
