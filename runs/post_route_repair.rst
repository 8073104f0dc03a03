Post-route repair
=================

The RTL freeze run missed setup by 3.59 ns although the global-route stage's
repair had left -0.33 ns. The worst path, in delay line B's word select, ran
through size-1 drivers whose nets extraction put at 254 fF, 287 fF and
214 fF, against 110 fF, 120 fF and 40 fF estimated from the same placement.
Over all nets extraction at the slow corner gave 1.28 times the placement
estimate, and about 300 nets more than twice, mostly long detours between the
SRAM stacks. The flow had no repair after detailed routing, so nothing saw
those loads before sign-off.

The route stage now ends with ``flow/eco.tcl``. It writes a copy of the routed
database, extracts it in a separate OpenROAD run with the capacitance 12%
higher (taken then for sign-off's slow corner, wrongly: see Second version),
and reads the result. It then puts a delay
cell on every early clock pin and a buffer on every clock pin with high slew,
repairs setup by sizing and hold by buffers, removes the wires of every
changed net and of every net on an SRAM or pad pin, and routes them again
with the same guides, with up to three rounds of antenna repair.

Trials
------

Both trials started from the freeze run's routed database (``5_2_route.odb``
of variant ``v2``) and ran the step on its own at 8 threads (variants ``v3``
and ``v4``). ``v4`` then went through filler cells, the final report, the new
seal ring and fill, and ``make signoff VARIANT=v4`` in the working tree.

The first trial (``v3``) failed in four ways, each now avoided:

- Extraction inside the routing session dropped the router's patches, and
  the router then found 181,451 violations in a third of the die. Extraction
  now runs on a copy in a separate process.
- The router could not read back its own off-grid stubs at SRAM pins
  (DRT-1010, non-orthogonal wire). Every net on an SRAM or pad pin is now
  routed again.
- With the ADC ports' flow bound to clk_core dropped, hold repair for the test
  modes put up to 6.5 ns of delay cells on the chain-head inputs, and their
  setup against the ADC clocks broke by 2.5 ns. The bound stays.
- Buffers added for slew and fanout were timed with no wire, and one of them
  drove a 1 mm net at size 1 (1 ns). Setup is now repaired by sizing only.

Its clock step worked: the extracted skew at the slow corner fell from
0.704 ns to 0.553 ns.

Result
------

The second trial (``v4``) resized 84 cells, added 231 clock delay cells, 7
clock pin buffers and 1 hold buffer, and routed 3,324 changed nets and 485
new ones again with no router violation and no antenna violation (41 minutes).
Sign-off figures, slow corner unless named:

.. list-table::
   :header-rows: 1

   * - item
     - RTL freeze run (v2) and clean checkout
     - post-route repair (v4)
   * - setup, functional
     - -3.589 ns, 91 endpoints, TNS -86.3 ns
     - -0.484 ns, 3 endpoints, TNS -1.26 ns
   * - hold, functional, fast corner
     - -0.046 ns, 9 endpoints
     - -0.017 ns, 1 endpoint
   * - hold, shift and capture
     - -2.341 ns, 276 endpoints
     - -2.338 ns, 242 endpoints
   * - removal, shift and capture
     - -0.711 ns, 7 endpoints
     - met
   * - slew over the limit
     - 269 pins
     - 172 pins
   * - capacitance over 300 fF
     - 32 pins
     - 28 pins

The three setup misses left are clock-gating checks at delay line write-buffer
gates (``write_index`` to ``u_buffer_gate``), whose clock pins sit high in the
tree. The test-mode hold misses need 1.1 ns more delay at the fast corner on
the ADC inputs than the flow's 8 ns bound from the ADC clocks to clk_core
leaves room for. The slew and capacitance misses are the nets that the repair
could not buffer without wire estimates.

Sign-off on ``v4`` passed DRC with the new fill (Metal2 38.86%, Metal3
50.85%, no window below 25%), LVS (24 of 24), the clock pins' slew at every
corner, IR drop (0.62% on VDD, 0.52% on VSS), power (82.77 mW) and every other
check but slack and electrical. Its first pass still held the open-item rows
of the freeze run for removal, DRC and the clock pins' slew, and sign-off
failed those checks only because nothing failed under the rows any more. The
rows were then removed and sign-off ran again on the same database without
``--record`` (out folder ``build/signoff/evp_chip-v4b``), with this summary:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  bench        15 of 15 items passed, 44 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 141 s
   PASS  crossings    16 of 16 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  antenna      1 of 1 items passed, 275 s
   PASS  placement    3 of 3 items passed, 317 s
   PASS  grid         11 of 11 items passed, 363 s
   PASS  gatesim      18 of 18 items passed, 364 s
   PASS  parasitics   3 of 3 items passed, 364 s
   OPEN  electrical   10 of 28 items passed, 367 s
   OPEN  slack        55 of 63 items passed, 370 s
   PASS  corners      15 of 15 items passed, 376 s
   PASS  power        6 of 6 items passed, 435 s
   PASS  mutants      2 of 2 items passed, 524 s
   PASS  exceptions   3 of 3 items passed, 526 s
   PASS  clocks       24 of 24 items passed, 526 s
   PASS  constrained  26 of 26 items passed, 526 s
   PASS  sdc          32 of 32 items passed, 527 s
   PASS  macros       15 of 15 items passed, 575 s
   PASS  ir           2 of 2 items passed, 967 s
   PASS  routing      6 of 6 items passed, 975 s
   PASS  rtl          6 of 6 items passed, 1124 s
   PASS  drc          3 of 3 items passed, 2270 s
   PASS  lvs          24 of 24 items passed, 2735 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN evp_chip (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` holds the figures that the first pass recorded with
``--record``, and the second pass's record check found its own within 2% of
them.

.. list-table::
   :header-rows: 1

   * - own check on ``v4``
     - result
   * - utilization
     - 61.9% of the core, fails (56% +-3)
   * - clock tree, extracted
     - slow corner: skew 0.560 ns, insertion 3.006 ns, hold buffers 3.82%;
       fast corner: 0.344 ns, 1.418 ns; all pass
   * - DC current density
     - pass, worst 0.86 of the limit on a VSS Metal1 rail
   * - scan shift, routed netlist
     - all four chains pass, 226 s
   * - four-state after reset
     - pass
   * - bad inputs
     - each fails as it must

The step ran on the freeze run's routed database, not in a full build from a
fresh checkout. A build from scratch runs the same script inside the route
stage, where the design in memory is the one that ``5_2_route.odb`` holds.

Second version
--------------

The sign-off of ``v4`` left slew and capacitance misses on long nets, three
clock-gating setup paths behind size-1 gates on such nets, 17 ps of hold at
the fast corner, and the test modes' hold on the ADC data pins. Reading its
reports and the repair's own log gave four causes:

- The repair raised the extracted capacitance by 12% at every corner, on the
  belief that sign-off's slow corner did so. Sign-off's three parasitics
  files are identical, and the repair's file held exactly 1.12 times
  sign-off's capacitance on 31,023 nets, so the repair timed fast-corner hold
  12% too kindly. It now reads the extraction unscaled.
- Sizing alone cannot help a size-1 NAND3, which has no larger size, on a
  200 fF net: its output slewed 2.9 ns and took 3.1 ns.
- Test-mode hold on the ADC pins was refused because the flow's 8 ns bound
  from the ADC clocks to clk_core also held those pins, although that path
  exists only through the test clock muxes. Hold repair on the pads' split
  nets could not be trusted either (``v3``).
- Repair steps that split a net leave the new nets without extracted wires
  until they are routed, so any repair after such a step is timed too kindly.

Trials, each on the freeze run's routed database (``5_2_route.odb`` of
``v2``), in the repair's own extracted view after routing again:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - ``v5``
     - unscaled extraction, ``repair_design`` with 20% margins, ADC setup
       bound dropped
     - stopped after its repair step: hold repair inserted 412 buffers with
       the ADC paths left to it, the pattern that had broken ``v3``
   * - ``v6``
     - buffer at the driver of every net still over 2.0 ns, 0.45 ns at an
       SRAM pin or 240 fF; delay chains after the ADC pads, counted from the
       extracted hold slack and held to the functional setup slack
     - slew misses fell to 2 logic pins and 2 SRAM pins; the chains' nets
       had the names of their cells, so the extracted file could not be
       read back for them (names are now distinct); setup -0.60 ns
   * - ``v7``
     - setup sizing moved ahead of the slew steps; chain count held with the
       cells' falling delay of 0.67 ns at the slow corner
     - setup -0.716 ns (flow constraints), unmixing slot gates -0.60 ns
       behind a size-1 buffer that ``repair_design`` put on a register's
       fanout; committed as bcd1c4a and run from a clean checkout (run
       record Clean-checkout sign-off pass with the repair after routing)
   * - ``v8``
     - the whole step run a second time on ``v7``
     - worse, -1.118 ns: ``repair_design`` split the same fanout again onto
       a size-1 buffer and the slot gates lost another 0.5 ns; stopped as
       not converging
   * - ``v9``
     - no ``repair_design``; weak buffers and inverters swapped for their
       size-8 or size-16 twins, other weak drivers buffered (7 threads)
     - setup -0.148 ns, TNS -1.23 ns, hold -0.014 ns; 2 logic nets still over
       the slew limit (worst 2.93 ns), and one SRAM output pin at 0.07 ns
       against 0.06 ns; committed as 062a457, not yet through
       sign-off

Setup figures in this table are the repair's own view with the flow's
constraints, which also time flow-only paths (the scan input of cc_code[5]
at -0.12 ns, for one). Sign-off's figures for ``v7``'s flow are in the
clean-checkout record.

Sign-off of ``v9``
------------------

``v9`` then went through filler cells, the final report and the sealed GDS in
the working tree, and ``signoff run`` ran on it without ``--record`` (out
folder ``build/signoff/evp_chip-v9``), with the open items written for the
clean-checkout run of bcd1c4a; three of those rows had nothing failing under
them here (antenna, recovery, typical-corner hold), so those checks read FAIL
for that reason alone. Against that clean-checkout run:

.. list-table::
   :header-rows: 1

   * - item
     - clean checkout of bcd1c4a
     - ``v9``
   * - setup, functional, slow corner
     - -1.332 ns, 41 endpoints
     - -0.643 ns, 18 endpoints: delay line A's select_index to its
       delayed_value (-0.64 ns, through size-1 NAND gates on 80 to 180 fF,
       slow but inside the slew limit, so not strengthened), and ADC port B's
       inputs (-0.22 ns)
   * - recovery, functional
     - -0.453 ns, 27 endpoints
     - met
   * - hold, every mode
     - -0.044 ns fast, -0.015 ns typical, 2 endpoints
     - -0.025 ns at the fast corner, 1 endpoint; typical met
   * - slew, slow corner
     - 31 pins; 2 SRAM address pins at typical and fast
     - 19 pins, worst 3.27 ns; no SRAM pin
   * - capacitance
     - 8 pins over 300 fF
     - none over 300 fF; one SRAM output (B_DOUT[24]) at 83 fF against its
       64 fF limit
   * - clock pins' slew, typical corner
     - 160.08 ps on one pin
     - 155.74 ps on the same pin
   * - antenna
     - one net at 274.93
     - none
   * - DRC, routing, IR drop, grid, power, crossings, equivalence
     - pass
     - pass
   * - LVS
     - pass
     - pass

Verdict on ``v9``: ``SIGNOFF FAIL evp_chip (not signed off): 25 passed; failed: antenna, slack, record; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults``. Of the failures, antenna and two slack rows are
rows with nothing under them, as above, and record differs only because
setup improved from the recorded -1.332 ns to -0.643 ns. The standard cells
took 1,439,400 um2 and power was 82.19 mW. ``v9`` is the flow at commit
062a457; a clean-checkout run of it has not been made.
