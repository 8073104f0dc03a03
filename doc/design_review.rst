Sninara-EVP design review
=========================

The plan was reviewed against the requirements before design work started.
Each finding was worked as a concrete case through the plan, and the plan was
changed wherever a fix is given. The last column names the testbench run
(``+test=NAME``) or the flow run that shows the case. A second reading of the
plan added cases C1 to C5, which were settled in the Sninara-EVP interface and
the plan in the same way.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The drop target was taken from the drop count at the sort decision.
       With three events six slots apart at 4 lanes and a 1 MHz drop clock,
       the second event waits 77 cycles for the engine and lands on the next
       drop in most phases. A drop delay of 0 gives a target that no edge
       meets until the counter wraps.
     - high
     - The drop count is latched when the window opens and travels with the
       event. The target is that count plus the drop delay. A decision that
       is not before its target is aborted and counted as late.
     - ``review_sort``: three events six slots apart, two windows 58 cycles
       apart, drop delay 0. ``queues``: full feature queue
   * - R2
     - The SPI slave's reset was released by spi_sclk edges and spi_cs_n was
       sampled only on them, so the first transfer after rst_n lost two
       bits and every later one stayed shifted.
     - high
     - The shift register, bit counter and MISO state are cleared
       asynchronously while spi_cs_n is high or the SPI side is in reset.
       spi_cs_n has a recovery check against the first spi_sclk edge, with a
       20 ns minimum lead. The handshake flops are reset by rst_n only.
     - ``review_spi``: a transfer straddling the rst_n release, a write one
       spi_sclk period after it, truncated transfers then a good one
   * - R3
     - A port B delay of 511 read a frame from the future. Port B's frame
       can end a few samples before port A's slot starts, and its word was
       written at once to the address that delay 511 then reads.
     - high
     - A frame is held in a two-entry write buffer per macro and written to
       the delay line only in a cycle in which no slot reads it. Reads use
       the newest frame whose four words are written. C2 below tightens
       this rule.
     - ``resets``: delays 0 and 511 on both ports while port B's frames are
       stepped 14.1 ns against port A's slots before each event
   * - R4
     - The forwarded clock's phase depended on the reset timing. With two
       free-running dividers on opposite edges, a reset released in the
       second half of a core period left 4.17 ns of setup against 7.5 ns.
     - high
     - The falling-edge register that makes eo_clk and cc_strobe takes the
       inverse of the divider, so the phase is fixed by structure. The
       divider is reset by rst_n alone.
     - every run checks eo_data against eo_clk and cc_code against cc_strobe.
       ``latency`` releases rst_n in the second half of the core period and
       the other runs in the first, and ``review_spi`` releases the
       event-pipeline reset on two cycles of different parity
   * - R5
     - After a port reset the delay lines held stale or power-up data, so
       pulses of different cells could be combined for up to 511 frames.
     - high
     - The frame count restarts with the receive path. The trigger is
       disarmed until both ports have committed 512 frames since their last
       reset or time-out, shown in STATUS. C4 below extends the window
       discard to port B and to time-outs.
     - ``resets``: each port reset alone in mid-traffic with an open window,
       rst_n in mid-traffic, the first event after re-arm
   * - R6
     - A 16-bit signed restored sample clipped the upper half of the
       straight-binary ADC range.
     - medium
     - Samples are unsigned. The delay line stores the restored sample plus
       1024, saturated to 16 bits, and the pulse lanes work in 17-bit signed.
     - ``latency``: full-scale pulses and pulses below the baseline
   * - R7
     - There was no safe moment for coefficient writes at 4 lanes, and single
       coefficient writes would add 768 stall cycles to a bank load.
     - medium
     - A 64-bit staging word. Commits to the active bank or while a swap is
       pending are refused and counted. A commit takes a free cycle, or
       stalls the engine for one cycle after 16 cycles of waiting.
     - ``review_sort``: refused commits to the active bank and outside both
       banks, a swap with an event in flight, a bank load during traffic with
       COEF_STALLS checked
   * - R8
     - The 0.6 ns skew band could not hold early macro clocks together with
       the clk_half registers behind the divider.
     - medium
     - No planned macro clock advance. The divider is clocked from an early
       tap of the core tree, and the band is measured over clk_core and
       clk_half registers and the SRAM clock pins.
     - ``make clock-report`` after clock tree synthesis and after global
       route, at the slow and fast corners. Not yet run after detailed
       routing
   * - R9
     - The 10 pF board load exceeds every output pad's Liberty capacitance
       limit at every corner.
     - medium
     - 30 mA pads on all 21 outputs. Each output pad's outside pin is listed
       under ``[[timing.macro_pin]]`` and held to the pad's tables.
     - sign-off electrical check in every mode and corner (not yet run)
   * - R10
     - The cell ceiling in the limits is twice the planned size.
     - high, not changed
     - None, because synthesis settings alone move the count by half. The
       size is held by the trial synthesis, where MAC_LANES is chosen to come
       nearest 34,000 cells, and by the outline fixed at RTL freeze. The
       frozen RTL synthesizes to 64,278 cells with ABC's buffers left out
       (Sninara-EVP plan, Cells per unit).
     - trial synthesis cell count in the runs table
   * - R11
     - The clock-tree targets are not goals in the limits, and the sign-off
       clock figures count registers only.
     - high, not changed
     - None in the limits. The project's clock-tree script measures skew over
       every register and SRAM clock pin, the largest insertion and the hold
       buffer share.
     - ``make clock-report``, which fails on each of the three targets

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - C1
     - A drop with no queue entry had no defined charge code, so the
       amplifier could keep the previous code and deflect the following
       drops.
     - high
     - Every drop gets one code and one cc_strobe pulse. The code is 0 when
       the drop has no entry, also while the event pipeline alone is in
       reset.
     - every run expects one cc_strobe within 25 core cycles of each drop
       edge with the model's code, 0 for an empty drop, also during
       ``review_spi``'s event-pipeline resets
   * - C2
     - The write rule still let port B write a word of frame N+1 over frame
       N-511 while N was the newest committed frame, because the four words
       of a frame were written one by one.
     - high
     - A frame's four words are held until all are buffered, then written
       together in one cycle in which no slot reads that delay line, and the
       frame is committed in that cycle.
     - ``resets``: port B delay 511 with port B's frames stepped across port
       A's slots
   * - C3
     - A drop that carries a second cell was charged when that cell never
       entered the drop queue, either because it matched no mask or because
       the queue was full.
     - high
     - An unsorted or refused event poisons its target drop. Entries for that
       drop, queued before or after, are aborted at the drop and counted as a
       coincidence abort.
     - ``queues``: unsorted before and after a sorted event on one drop, and a
       decision refused by the full drop queue on the drop of a queued pair
   * - C4
     - A port B reset or a port time-out during an open window let the window
       close normally with stale port B features.
     - high
     - A reset or time-out of either port closes and discards an open window,
       counts it, and disarms the trigger until both ports have committed 512
       new frames.
     - ``resets``: port B reset and port B time-out inside an open window,
       the first event after re-arm. ``rearm``: the slot in which the trigger
       arms again after a port B time-out and after rx_b_reset
   * - C5
     - An rst_n pulse during an SPI transfer restarted decoding part-way
       through it, which could perform a write that the host never sent.
     - high
     - After rst_n is released the SPI shift logic stays in reset until the
       core, itself out of reset, has seen spi_cs_n high. The rest of an
       interrupted transfer is ignored.
     - ``review_spi``: rst_n pulse during a transfer, whose rest is ignored
   * - C6
     - The interface promised that a transfer starting less than 40 ns after
       rst_n rises is ignored. The SPI logic leaves reset two core cycles
       after the core has seen spi_cs_n high, so a transfer from about 12 ns
       on was decoded, and one starting inside that window released the
       slave's reset only a few nanoseconds before the first spi_sclk edge.
     - medium
     - The interface now asks the host to keep spi_cs_n high for 40 ns after
       rst_n rises, as between transfers, and says that an earlier transfer
       may be ignored. The RTL is unchanged.
     - ``review_spi`` still starts one write 16 ns after release and expects
       it to take effect, which rests on the RTL's timing rather than on the
       interface

Findings on the layout
----------------------

The routed result before the repair after routing, the clock tree and the
stricter antenna deck were read on the clean-checkout build of 47d2908. Each
finding names the run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The repair after the clock tree left the ADC inputs 2.37 ns short of
       hold in the test modes (1,477 endpoints), because the flow's crossing
       bound from the ADC clocks to clk_core also applied to the inputs and
       left no room for delay. The repair after routing added 166 delay
       cells instead.
     - high
     - The setup check from the ADC inputs to clk_core is dropped in the
       repair after the clock tree, as for the SPI inputs. Hold is met there
       (+0.014 ns) and at global route (-0.098 ns), against -2.39 ns.
     - Causes of the routed timing gap, variants f1 and f2
   * - L2
     - Delay line B's word select missed setup by 2.61 ns on the routed
       wires and read +1.13 ns on placement estimates. Its gates sit in the
       channels and the front-end gap of the SRAM stack, and nets between
       them leave the stack at its end (1,106 um routed for 582 um of
       half-perimeter), with size-1 drivers on 0.2 to 0.4 pF.
     - high
     - Not moved. Global route sees the detours, so the repair there is
       given wire estimates that match extraction (L3). Placing the word
       select at the stack's inner edge was not tried.
     - Causes of the routed timing gap
   * - L3
     - The platform's estimates give Metal5 half the capacitance that
       extraction finds over the SRAMs, Metal4 and Metal5 two thirds of
       the resistance, and no corner scaling (sign-off extracts 12% more
       capacitance at the slow corner). Global route estimated 0.135 pF on
       a net extracted at 0.226 pF.
     - high
     - Per-layer estimates fitted to the extraction of 5,103 routed nets,
       scaled 1.12 slow and 0.88 fast, before each step that times. Global
       route then reads -2.375 ns before its repair and -0.788 ns after it,
       and the routed result before the repair -0.799 ns (TNS -6.6 ns) and
       hold -0.011 ns, against -2.612 ns and -2.177 ns. The tree of its new
       placement spread to 0.783 ns extracted before the repair (not the
       clock estimate, variant f3), so the variant is not adopted yet.
     - Causes of the routed timing gap, variant f2
   * - L4
     - With larger estimates, global route's repair_design stopped with
       RSZ-3006 on the test_mode net, one of whose loads is the dont_touch
       half-rate mux.
     - medium
     - The mux's select gets a buffer of its own before global routing.
     - Causes of the routed timing gap, variant f2
   * - L5
     - The clock tree's extracted skew before the repair was 0.628 ns at the
       slow corner, over the 0.6 ns target, with 2.92 ns of insertion. Per
       register, latency falls by 0.11 to 0.70 ns from the placement
       estimate to extraction, so a tree balanced on the estimate cannot
       hold 0.45 ns.
     - medium
     - Three designs (an own trunk with gated branches on taps, trunk
       repeaters with balanced leaves and wide trunk wires, and short clock
       stages) did not beat the present tree at global route (0.767 and
       0.718 ns against 0.614 ns for the two that got there), and the
       present tree is kept. The repair after routing balances on the
       extracted wires.
     - Clock tree structure
   * - L6
     - The stricter antenna deck found three nets at cumulative ratios of
       200.6 to 201.9 against 200 on the final GDS, which sign-off's antenna
       check does not see.
     - medium
     - The stricter deck is among the project's own checks in
       ``make signoff``. Each of the six gates gets an antenna diode in the
       repair after routing, before its second round is routed, so that the
       three nets are routed again with the diode beside the gate. A diode
       at each SRAM signal input before global routing (813, trial variant
       f2) was the other fix considered, and it leaves the two nets between
       standard cells.
     - Clean-checkout run of the present flow, Stricter antenna deck, Release 1.0 candidate record
   * - L7
     - The plan's estimate of about 34,000 standard cells was set before
       synthesis. The frozen RTL gives 64,278 logic cells, 10,349 of them tie
       cells.
     - low
     - The plan gives the synthesized figure and a table per unit.
     - ``make unit-report``
   * - L8
     - On the placement of variant f2 the clock tree stage moved the
       event_out read gate, which the tree builder had wired to a tap 293 um
       away at 2.643 ns, to a tap at 2.848 ns for a target of 2.389 ns. The
       re-tap step skipped every net beyond its 250 um reach, the gate's own
       among them, and took the best tap in reach even when it was later.
       The 65 read registers then ended 0.28 ns behind every other sink,
       and the tree spread 0.814 ns at the tree stage.
     - medium
     - The re-tap step keeps a pin's own net as a candidate at any
       distance, so a move never takes a pin further from its target
       (variant f4; written again on main as part of variant c1, L16). The tree then spreads
       0.531 ns at the tree stage and 0.547 ns at global route. The main
       flow's placement was not affected, since its gate found a tap 180 um
       away, and the fix waits for the adoption of f4.
     - Clock tree spread on the f2 placement
   * - L9
     - Sign-off's rebuilt check failed on the release 1.0 candidate: the
       built Liberty views gave rst_n's and the SPI inputs' timing groups in
       another order than the committed copies, with figures within 0.02 ns.
       The timing model writer lists a pin's groups in no fixed order, and
       two builds from one database of 47d2908 gave two orders.
     - high
     - The model script sorts each pin's timing groups by related pin,
       timing type and shape. Two builds from the candidate's database gave
       identical files, and the rebuilt check passes on them. The
       clean-checkout release build of c7dbc32 passed the rebuilt check
       (7 of 7 items).
     - Release 1.0 candidate record, Release 1.0 record
   * - L10
     - On variant f4's routed database the 20 clk_half registers arrived
       at 2.27 to 2.31 ns, 0.16 ns ahead of every clk_core register and
       0.45 ns earlier than the tree stage had estimated. Their branch ran
       on one 1.6 mm wire from the root buffer, which read 0.373 ns at the
       platform's estimate and 0.156 ns extracted. The extraction gives
       clock nets 4.7 ohm/um under 100 um and 0.8 to 0.95 ohm/um over
       600 um, while the flow's clock estimate (2.49 ohm/um) fits the short
       ones.
     - medium
     - Variant f5 (part of variant c1 on main, L16) cuts that wire into equal
       sg13g2_buf_16 stages, as many as land the registers at the
       clk_core median (6), and fits the clock estimate to the long wires.
       Routed before the repair, its clk_half registers sit at 2.75 to
       2.79 ns inside the band (2.43 to 3.09 ns). Taken through the final
       stage and sign-off on the branch, f5 passed every check but the
       rebuilt one (its views are not the committed ones) at setup +0.093 ns
       and hold +0.079 ns, and the stricter antenna deck marked one gate
       (L13). Not adopted: no clean-checkout run yet. The new estimate halves
       the mean error of the clock arrivals but not its spread.
     - The early clk_half branch and the clock wire estimate (variant f5)
   * - L11
     - The test-mode reset bypass (rst_n through the reset mux to the SPI
       registers' RESET_B) needs about 1.3 ns of hold delay against
       clk_core in the flow's constraints, where test_mode is free, and the
       same mux carries the functional reset's recovery paths from
       u_core_sync to those registers. On f5 the repair after the tree left
       -1.269 ns there, and delay cells on the shared part cost the
       recovery paths (-0.59 ns through the mux on f4's tree stage, read
       with f5's estimate).
     - low
     - None yet. The repair at global route fixed the removal on f5, and
       sign-off's functional mode does not time the bypass. A delay on the
       bypass leg alone, before the mux, would keep the recovery paths
       free.
     - The early clk_half branch and the clock wire estimate (variant f5)
   * - L12
     - After f5, the extracted spread before the repair is the register
       tree's own, 0.668 ns: four nets of the tree's east branch towards
       delay line B are routed at 2.3 to 2.9 times their half-perimeter,
       and the branch gains 0.27 ns on them and their drivers, while the
       west branch's equal nets route at 1.0 times.
     - medium
     - None yet. The first of them joins a tree buffer above one of delay
       line B's SRAMs to one in the channel below it, and its route runs
       round the SRAM; a tree that keeps its buffers out of the SRAM stack's
       channels, or wires that cross the stack above its metal, would meet
       the estimate. The repair after routing adds clock delay cells to the
       early pins (26 planned on f5). Variant f6 lets clock nets use
       TopMetal1, which is vertical and lies above the SRAMs: at global route
       the latest sink came 0.24 ns earlier and the skew read 0.560 ns
       against 0.790 ns on the same tree, but the detailed router refused the
       TopMetal1 guides (L14). With the detailed router's range raised, f6
       routed, and before the repair its extracted tree spread 0.532 ns
       (insertion 2.921 ns, fast corner 0.231 ns), with no clock delay cell
       planned; f6's signal nets took TopMetal1 too (L14), and its repair
       has not finished (L15). Not adopted.
     - The early clk_half branch and the clock wire estimate (variant f5),
       Clock nets on TopMetal1 (variant f6)
   * - L13
     - The main flow gives antenna diodes to a list of gates by net and pin
       name, from the stricter deck's markers on one run. The names are
       those the flow gives its own buffers, so the list fits no flow that
       routes differently: f5 has none of its nets, and the deck marked a
       gate on f5 (200.5 on u_core.delays[133]) that it does not name. The
       router's own check reads the marked gates 0.3 to 5.1% under the
       deck.
     - medium
     - Branch ``adopt`` (commit 9abdf01): the repair's last step gives a
       diode to every gate over 90% of a metal layer's limit in the
       router's check (35 on f5's repaired database, the marked gate among
       them), found by name in each run. A clean checkout of that branch
       (66b9538) gave the same 35 gates diodes, ended its route stage with
       no router or antenna violation, and was stopped at landing before
       sign-off and the stricter deck. Variant c1 on main carries the same
       step (commit 70b205b): on its repaired database 44 gates got diodes,
       and the route stage ended with 0 router violations and 0 antenna
       nets; the run was stopped before sign-off and the stricter deck.
       The main flow takes the step from commit d43d038 on, and release
       1.0's list is kept outside the build.
     - Antenna diodes at gates near the limit (variant f5g), Layout of the
       mended RTL
   * - L14
     - Global route takes a clock layer range of its own
       (``set_routing_layers -clock``), but the detailed router reads only
       the signal range and stops on a TopMetal1 guide (DRT-0155), so clock
       nets cannot be routed above the signal layers as the flow stands.
     - low
     - Branch ``f6`` (commit 8c53143) raises the signal range to TopMetal1
       for the detailed router alone and lowers it to Metal5 before every
       global route of the repair. Detailed routing then reached 0
       violations, in 34 iterations against f5's 6. The global router,
       however, had given TopMetal1 guides to 413 signal nets as well (451 of
       its 499 TopMetal1 guide boxes) although the signal range stopped at
       Metal5, so 400 signal nets (110 mm) lie on TopMetal1 beside 40 clock
       nets (13 mm), and no estimate before routing planned them. Not
       adopted: the layer use is not the one designed, and no repair result,
       sign-off or stricter deck exists for it.
     - Clock nets on TopMetal1 (variant f6)
   * - L15
     - The repair's second round puts ADC chain cells in front of a load pin
       at the pin's own location, on no legal site, and legalizes them only
       when it routes; its setup repair runs in between, and its incremental
       global route needs pin access to every cell. On f6, whose second
       round had four setup misses to size, the route stage stopped there
       after 3 h 13 min (DRT-0073, no access point for pin_hold_1/A). The
       main flow's runs and the candidate of f5 sized in that round too
       without stopping, so the stop depends on where the cell lands.
     - medium
     - Variant c1 on main legalizes every new repair cell before each
       round's setup repair, and its repair ran through both rounds (runs
       record Closure variants on main (c1 and c2)). The main flow does the
       same from commit d43d038 on.
     - Clock nets on TopMetal1 (variant f6), Closure variants on main (c1
       and c2), Layout of the mended RTL
   * - L16
     - The trial flows f1 to f6 and the candidate flow were kept on the
       branches ``closure``, ``adopt`` and ``f6``, and only main reached
       this repository's history, so their code and every commit that the
       records name on them could not be checked out again. A record whose
       run cannot be rebuilt from the repository cannot be repeated.
     - high
     - Trial flows live on main as variants of the main flow, each change
       taken only where ``flow/config.mk`` sets ``CLOSURE_FLOW``, so that
       ``base`` stays the signed-off flow. Commit 70b205b writes the changes
       of f1 to f5, the antenna step of f5g and the fix of L15 again as
       variant c1, and c2 adds the TopMetal1 range of f6 for every net.
       The earlier records' figures stand as written; c1's own figures are
       in its record.
     - Closure variants on main (c1 and c2)
   * - L17
     - On c1 the clk_half repeater count chosen on estimates (seven stages,
       registers at 2.951 ns for a median of 2.917 ns) put the clk_half
       registers at the late end of the band once extracted (2.83 to
       2.87 ns against clk_core registers from 2.27 ns). The repair's skew
       step acts only on pins over 0.57 ns ahead of the latest sink, so the
       repaired tree ended at 0.594 ns against 0.6 ns, and setup at
       +0.021 ns in the flow's extraction.
     - medium
     - None yet. A repeater count judged on the extracted clk_half error of
       the previous run, or one stage fewer, would take the late end back
       into the clk_core band; TopMetal1 for the tree's nets (c2) narrowed
       the band at global route. Not run.
     - Closure variants on main (c1 and c2)
   * - L18
     - The resizer's rebuffering in the clock tree and global route stages
       left series chains of size-1 buffers, each driving only the next (up
       to 44 in one chain, 622 rebuffer cells at global route on da4de87).
       One chain of 49 sat on a MAC lane accumulator's path and cost 5.1 ns
       once extracted; the repair after routing sizes with buffer removal
       off and cannot take it out, so setup ended at -0.623 ns.
     - high
     - After each setup repair of those stages, the chains of three or more
       are removed and setup is repaired again by sizing alone
       (``flow/buffer_chains.tcl``, commit fa61691). Removing 201 cells at
       global route cost 0.005 ns of the flow view's WNS, and the routed
       result before the repair's last step read +0.256 ns.
     - Layout of the mended RTL
   * - L19
     - cc_code's output hold against cc_strobe at the slow corner had
       0.073 ns on da4de87 and -0.194 ns on fa61691, where the weak-driver
       step had made one output buffer a size 8 and the cc_strobe register
       sat 0.25 ns later. The charge output's clk_half registers, early by
       L20, launched cc_code 0.6 ns ahead of the clk_core band.
     - high
     - A delay cell in front of each cc_code pad's driver as the repair's
       last step (``flow/eco_outputs.tcl``, commit 9761bc5) mended the
       layout of fa61691. With L20's registers in the band the flow no longer
       sources that step, which runs at 9761bc5; the clean build of 46d89ea
       reads +0.427 ns of cc_code output hold at the slow corner without
       it.
     - Layout of the mended RTL; Layout with the clk_half registers in the
       skew step
   * - L20
     - The clock tree report's slow-corner skew read 0.966 ns against the
       plan's 0.6 ns on the layout of fa61691: the charge output's nine
       clk_half registers arrived from 2.155 ns, 0.4 ns ahead of the clk_core
       registers. The tree stage leaves the clk_half branch early, with the
       divider on the earliest tap, and the repair's skew step left out every
       sink over 1 ns ahead of the latest, a window meant for the divider,
       which held these registers in both rounds. The clean build that mended
       that (70edc7c) read 0.607 ns: one early pin held by its setup slack in
       the second round, and the last step's move of an SRAM slew buffer onto
       a net driven 832 um away, which made that net's registers the latest
       sinks.
     - medium
     - The skew step leaves out the divider by name and takes every other
       register and SRAM clock pin that the clock reaches (commit 70edc7c).
       The last step moves a slew buffer only within 400 um of the new net's
       driver, and gives one delay cell to a pin still over 0.57 ns ahead of
       the latest sink when its setup slack allows it (commit a66d115). The
       clean build of 46d89ea reads 0.546 ns at the slow corner and
       0.338 ns at the fast one. The tree stage still leaves the clk_half
       branch early; the repair's delay cells make that up (three on each
       charge output register).
     - Layout with the clk_half registers in the skew step
   * - L21
     - Sign-off's slew item failed at the slow corner on the clean build of
       70edc7c: a size-1 NAND3 reached its load at 2.526 ns against the
       Liberty limit of 2.507 ns. The net went over the limit in the repair's
       second round, and the weak-driver step, which buffers a net over
       2.0 ns at a load, ran in the two rounds only.
     - high
     - The repair's last step runs the weak-driver step again on the
       extraction of the second round's routed result (commit 46d89ea). The
       clean build of 46d89ea reads no pin over the slew limit at any corner in sign-off.
     - Layout with the clk_half registers in the skew step
   * - L22
     - The stricter antenna deck marks one net of the clean build of
       46d89ea: the tie-low cell that holds A_BIST_DIN[20] of delay line
       B's gen_fifo[2] SRAM reaches that gate at a cumulative ratio of 204.5
       against 200. The diode that the global route stage puts at each SRAM
       signal input skips inputs that a tie cell drives, and each
       legalization after placement pushed the ties along the crowded rows
       at the SRAMs' pin edges, this one 285 um from its pin. The diodes
       drifted the same way: at the end of the 38d14b4 build's repair the
       farthest tie stood 339 um and the farthest diode 320 um from its pin.
       Fixing the tie cells from the clock tree stage on (commit c4b70bc) or
       from the end of global route (commit 3f4e13e) kept them at their pins
       but pushed the diodes of gen_fifo[2]'s address inputs 50 um away, and
       the router read ratios of 438 and 409 there.
     - medium
     - The SRAM pin cells (commit 53e7d8a, ``flow/sram_pin_cells.tcl``):
       after the power grid, every SRAM signal input but the clock pins gets
       a cell of its own on the free sites nearest its pin in the first four
       rows outside the halo, fixed before global placement: its own tie
       cell for a constant input (2,325), a new diode for any other (813, in
       place of the global route stage's diodes). The global route stage and
       the end of the repair check them and move back to its pin's net a
       diode that a buffer in front of the pin left behind. On the clean
       build of da42ecd the farthest stood 20.9 um from its pin at the end,
       and the stricter antenna deck marks nothing.
     - Layout with the clk_half registers in the skew step; Layout with the
       SRAM inputs' tie cells fixed; Layout with the SRAM pin cells
   * - L23
     - The skew steps of the repair after routing read every SRAM clock pin
       twice: ``all_registers -clock_pins`` already holds the twelve SRAM
       clock pins, and the steps add them again. In the last step of the
       clean build of c4b70bc the unmixer's coefficient SRAM took two delay
       cells at once, one more than the step gives a pin.
     - low
     - None yet; the sink list would be made unique. Not written or built.
     - Layout with the SRAM inputs' tie cells fixed
   * - L24
     - In the clean builds of c4b70bc and 3f4e13e the second round's skew
       step added no delay cell: it read its latest sink at 3.213 and
       3.225 ns, over 0.1 ns later than any sink once that round was routed,
       and over 3,000 pins lay more than 0.57 ns ahead of it, over the step's
       limit of 1,000 for a tree fault. Which pin set that estimate was not
       read; the round's slew step had just buffered three clock pins and
       one. The last step, which has no hold repair until the antenna
       round, then gave one delay cell to each pin still early: 1,339 on
       c4b70bc, which ended at 0.599 ns of slow-corner skew, and 32 on
       3f4e13e.
     - medium
     - None yet; the second round's latest sink would be read without the
       pins that its slew step has just buffered, as the last step leaves
       out the SRAM pins that it moves. Not written or built; the flow
       again is that of 46d89ea, whose second round added 567 cells.
     - Layout with the SRAM inputs' tie cells fixed

   * - L25
     - The repair's step that puts a diode at each gate over 90% of an
       antenna limit stops the build on a router report that still holds a
       net over a limit: the report then marks that line ``(VIOLATED)``,
       which the step's parser has no form for (FLW-0087 on the clean build
       of 3f4e13e, whose last step had left one net over).
     - medium
     - The parser takes the mark (commit 53e7d8a). No build has met it
       since: the step found no net over a limit on the clean build of
       da42ecd. A run outside the flow on that build's final database fed
       the step a report with one marked line; it put a diode at that gate,
       where the step of commit 594d041 stopped with FLW-0087.
     - Layout with the SRAM inputs' tie cells fixed; Layout with the SRAM
       pin cells
   * - L26
     - The core ring's two 8 um TopMetal2 rails, which run the die's width
       at the top and bottom, stood 3.0 um apart, against the 5.0 um that the
       kit's rule TM2.bR asks between TopMetal2 lines where one is wider than
       5.0 um over a run of more than 50 um. The kit's deck for the rule does
       not mark two wide lines facing each other, and sign-off's DRC passed
       that layout.
     - medium
     - The TopMetal2 rails are 5.0 um apart; TopMetal1 keeps 3.0 um, so no
       shape below TopMetal1 moves. The own deck ``flow/topmetal2_wide.drc``
       checks the rule in sign-off's DRC, and its bad input marks two rails
       3.0 um apart. Release 1.0's layout keeps the two 3.0 um gaps.
     - Layout with the TopMetal2 ring rails 5 um apart

Findings on the RTL after layout
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A TRIGGER_SELECT write that met a slot gave the lanes' sums one
       selection and the threshold's offset of 1024 per selected detector
       another. On quiet inputs at THRESHOLD 1000, clearing one select bit
       opened a window in most writes, and setting the bit of a quiet
       detector could hide a pulse.
     - high
     - evp_front copies both selects at the port A commit that starts the
       slot and feeds the copy to the lanes and to the offset. Commits are at
       least 19 cycles apart, and the slot's last sum is registered 19 cycles
       after its commit, so the copy stands until the compare.
     - ``+test=trigger_writes``
   * - V2
     - A FEATURE_SELECT write during the 32-cycle dump after a close gave one
       event areas for some detectors and heights for the others.
     - medium
     - The lanes read the select held from the close cycle, in which word 0
       is read, for the other 31 words.
     - ``+test=event_writes``
   * - V3
     - A SCALE_SHIFT write while an event was unmixed gave its groups of four
       abundances different shifts, since each lane applied the live value
       as a group completed.
     - medium
     - evp_unmix takes the shift at the event's first read, and the MAC lanes
       carry it with the operands to their outputs, so overlapping events
       keep their own values.
     - ``+test=event_writes``
   * - V4
     - Frames of one or two samples bring a detector back one or two cycles
       after its last sample, before that sample's level update is written,
       so the update was lost. The receiver's one-cycle strobe hold did not
       cover the second cycle and halved the pop rate in a run of strobes,
       which overflowed the receive FIFO at 100 MHz.
     - high
     - evp_baseline forwards its update stage's level and seed into the level
       read, and the pending step into the restore as a third operand. The
       strobe hold is removed.
     - ``+test=short_frames``
   * - V5
     - scan_en was held by case analysis in both test modes and dropped by a
       false path after the clock tree, so nothing timed it to the scan
       enables of about 10,500 registers. A branch shorter than the clock's
       insertion (about 1.07 ns at the fast corner) lets registers capture
       instead of shifting.
     - high
     - The capture mode leaves scan_en free, so sign-off times it with the
       tester's 0 to 10 ns in every corner. The flow bounds its setup at the
       30 ns that budget leaves and repairs its hold with the rest.
     - sign-off slack in the capture mode: met on all 10,963 scan-enable
       endpoints at every corner (runs record Layout of the mended RTL)
   * - V6
     - With scan_en free in the capture mode, the clk_half divider register,
       a scan flip-flop outside the chains whose scan enable is on scan_en,
       becomes a port register. Its clock pin at 0.54 ns against a mean of
       2.44 ns fails the test-mode port spread (1.897 ns against 1.2 ns at
       the slow corner).
     - medium
     - The scan stitch ties the scan enables of the three registers outside
       the chains (the divider and the eo_clk and cc_strobe registers) to a
       tie-low cell each, so scan_en no longer reaches them. Their scan
       inputs stay on their data inputs.
     - sign-off clocks check: capture-mode port spread met at every corner
       on the layout of fa61691 and on its repaired result (runs record
       Layout of the mended RTL)
