Sninara-EVP plan
================

Sninara-EVP is the spectral event processor of a flow cytometer sorter. It
takes 32 detector channels from two source-synchronous ADC ports, restores each
channel's baseline, delays each channel so that every laser's intercept falls
into one trigger window, measures each pulse, unmixes the 32 detector features
into 24 abundances, gates and sorts the event against the drop clock, and sends
an event record to the host. The chip is built in IHP SG13G2 as one flat level
(evp_chip): a 120 MHz core and 11 SRAM macros in an 85-pad ring, bonded into
an 88-lead QFN. The core was estimated at about 34,000 standard cells before
synthesis, and the flat synthesis of the frozen RTL gives 64,278 (RTL freeze
run), a sixth of them tie cells. Cells per unit gives each unit's share.

What is seen at the pins and in the registers is specified in the Sninara-EVP
interface. This document gives the structure behind it, the memories and their
schedules, clocks, resets and modes, the budgets, and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - ADC receiver (one per port)
     - evp_adc_rx
     - port clock, clk_core
     - 8-entry Gray-pointer FIFO whose words capture the pads, framing,
       frame errors, time-out, overflow count
   * - baseline (one lane per port)
     - evp_baseline
     - clk_core
     - per-detector baseline and restored sample plus 1024
   * - delay line (one per port)
     - evp_delay_line
     - clk_core
     - four 512x64 FIFO macros, frame write buffers, delayed slot reads
   * - pulse lane (two)
     - evp_pulse_lane
     - clk_core
     - height, area and width accumulators, trigger partial sum
   * - trigger
     - evp_trigger
     - clk_core
     - frame slots, arming, window, timestamp, feature dump
   * - unmixing engine
     - evp_unmix, evp_mac_lane
     - clk_core
     - feature queue, coefficient memory, MAC_LANES multiply-accumulate lanes
   * - sort
     - evp_sort, evp_drop_queue
     - clk_core
     - 8 rectangle gates, 4 sort masks, 16-entry drop-delay queue
   * - event output
     - evp_event_out
     - clk_core, clk_half
     - record assembly, 256x64 output queue, byte serializer
   * - charge output
     - evp_charge_out
     - clk_core, clk_half
     - cc_code registers and the gated strobe
   * - registers
     - evp_spi_regs
     - clk_spi, clk_core
     - SPI slave, register file, counters, interrupt
   * - clocks and resets
     - evp_clocks, evp_resets
     - every clock
     - test clock muxes, divider, forwarded clock, reset synchronizers

evp_front holds the receivers, baselines, delay lines, pulse lanes and trigger.
evp_core holds all units, and evp_chip adds the pads and the scan-out muxes.
SRAMs, clock gates, clock muxes, synchronizers and pads stand behind wrapper
modules (evp_sram_*, evp_clock_gate, evp_clock_mux, evp_sync2,
evp_reset_sync, evp_pad_*), so that no unit names a kit cell.

Cells per unit
~~~~~~~~~~~~~~

The sign-off netlist is synthesized flat. The units' figures come from a
second synthesis of the same RTL with the flow's settings and the hierarchy
kept (flow variant ``units`` with SYNTH_HIERARCHICAL = 1 and
SYNTH_MINIMUM_KEEP_SIZE = 0). ``make unit-report`` runs it and counts its
netlist and the flow's flat one in the same way as the core size is counted
(Floorplan), with ABC's buffers listed apart and a tie cell counted once for
every pin it drives. A unit's figures include its submodules and all its
instances. Registers are flip-flops and latches, the area is the standard
cells' LEF area, and the SRAMs are counted by number. The table is from
``make unit-report`` on a fresh checkout of commit acd9792, whose RTL is the
frozen RTL at MAC_LANES = 2.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - instances
     - logic cells
     - tie cells
     - registers
     - area (um2)
     - ABC buffers
     - SRAMs
   * - ADC receiver
     - evp_adc_rx
     - 2
     - 2,102
     - 304
     - 414
     - 34,343
     - 118
     - 0
   * - baseline
     - evp_baseline
     - 2
     - 5,322
     - 1,010
     - 1,066
     - 87,763
     - 248
     - 0
   * - delay line
     - evp_delay_line
     - 2
     - 7,744
     - 3,292
     - 1,732
     - 138,257
     - 263
     - 8
   * - pulse lane
     - evp_pulse_lane
     - 2
     - 8,240
     - 1,716
     - 1,808
     - 141,393
     - 454
     - 0
   * - trigger
     - evp_trigger
     - 1
     - 929
     - 128
     - 193
     - 16,587
     - 25
     - 0
   * - unmixing engine
     - evp_unmix, evp_mac_lane
     - 1
     - 19,480
     - 2,832
     - 2,426
     - 269,789
     - 911
     - 2
   * - sort
     - evp_sort, evp_drop_queue
     - 1
     - 17,440
     - 760
     - 875
     - 184,055
     - 1,513
     - 0
   * - event output
     - evp_event_out
     - 1
     - 1,962
     - 334
     - 188
     - 23,515
     - 122
     - 1
   * - charge output
     - evp_charge_out
     - 1
     - 116
     - 0
     - 28
     - 2,185
     - 5
     - 0
   * - registers
     - evp_spi_regs
     - 1
     - 5,114
     - 1
     - 1,816
     - 120,654
     - 281
     - 0
   * - clocks and resets
     - evp_clocks, evp_resets
     - 2
     - 29
     - 3
     - 8
     - 628
     - 0
     - 0
   * - outside the units
     - evp_core, evp_front, evp_scan_mux
     -
     - 299
     - 4
     - 25
     - 3,803
     - 0
     - 0
   * - total, hierarchy kept
     -
     -
     - 68,777
     - 10,384
     - 10,579
     - 1,022,970
     - 3,940
     - 11
   * - total, flat netlist
     -
     -
     - 64,278
     - 10,349
     - 10,525
     - 993,591
     - 56,844
     - 11

The flat netlist has 4,499 fewer logic cells (7.0%) and 54 fewer registers
than the units together, because its synthesis merges and optimizes logic
across the unit boundaries. It has 56,844 ABC buffers against 3,940 with the
hierarchy kept, and the floorplan stage removes them in either case. Of the
flat netlist's 10,349 tie cells, 8,017 hold the reset pin of a register
without reset high, because every flip-flop in the kit's library has a reset
pin, and 2,325 tie off SRAM pins (BIST and bit masks).

Frame slots
-----------

The commit of a port A frame starts a frame slot. The commit cycle C writes the
frame's four words into its delay-line macros and latches the newest
committed frame of both ports, which every read of the slot uses. A port B
frame that completes in that cycle waits, and port B commits are held while
the slot reads, so a port B write never meets a slot's read of the same
address.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - C
     - port A frame written to its four macros, slot starts, slot count
       incremented
   * - C to C+16
     - port B commits held
   * - C+1+t
     - detector t (0 to 15) read in both delay lines, from macro t/4
   * - C+3+t
     - detector t's word selected from the captured macro output and
       registered beside the macros
   * - C+4+t
     - pulse lane stage 1: restored sample, width compare, trigger partial
       sum, accumulator entry read
   * - C+5+t
     - pulse lane stage 2: accumulator entry t initialized, accumulated or
       held
   * - C+19
     - earliest next port A commit
   * - C+20
     - trigger decision (window open or close, timestamp, drop number), with
       the slot count, drop count and port readiness of cycle C+19
   * - C+21+w
     - feature word w (0 to 31) to the feature queue after a window's last
       slot, so feature_last is at C+52

Port A frames arrive every 19.2 core cycles at 100 MHz, so a slot of at least
19 cycles keeps pace and the two-entry write buffer absorbs the arrival
jitter. The commit comes 8 to 9 core cycles after the ADC edge of the frame's
last sample (receiver capture, FIFO pointer synchronizer, baseline level read
and restore, delay-line input register), so feature_last follows that edge of
the window's last frame by 60 to 61 cycles. The level read, the input register
and the word select register were added after the first routed run, whose
paths from the baseline and delay-line index registers across the macro stack
missed the period by up to 3 ns.

The accumulators of a detector are visited once per slot. In a slot outside a
window each entry is loaded from its sample, so that when the slot's trigger
decision opens a window the entries already hold its first slot. Inside the
window they accumulate, and after the close they hold while the features are
dumped. The trigger re-arms two slots after the close.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - contents
     - access
   * - delay line A0 to A3, B0 to B3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - macro k of a port holds detectors 4k to 4k+3 of that port, detector
       4k+j in bits 16j+15:16j, at address frame count modulo 512
     - per frame slot 16 reads (macro k in slot cycles 4k to 4k+3) and one
       write cycle in which all four words of a frame are written together
   * - feature queue
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 16 event slots of 32 feature words
     - port A writes one word per cycle at a window close, port B is read by
       the engine, one word per MAC cycle
   * - coefficient memory
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - bank 0 at words 0 to 191, bank 1 at 256 to 447, word 32g+j holding
       C[4g+i][j] in bits 16i+15:16i
     - one read per engine cycle at 4 lanes (every other cycle at 2 lanes),
       host commits in free cycles or after a bounded wait
   * - output queue
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - circular buffer of 7-word records (36 records)
     - 7 writes per record, one read per 16 core cycles by the serializer

Every SRAM output goes straight into a register. A_DLY and B_DLY are tied
to 1 and the BIST ports are tied off.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - contents
   * - clk_core
     - pad clk_core
     - 8.333 ns (40 ns in test modes)
     - the core
   * - clk_adc_a, clk_adc_b
     - pads adc_a_clk, adc_b_clk
     - 10 ns
     - FIFO write side of each port, which captures the pads
   * - clk_spi
     - pad spi_sclk
     - 40 ns
     - SPI shift register and MISO
   * - clk_half
     - divider on clk_core, through the test mux
     - 16.667 ns
     - output registers of the event and charge outputs
   * - clk_eo, clk_cc
     - ports eo_clk and cc_strobe
     - 16.667 ns
     - forwarded clocks

The divider register toggles on the rising edge of clk_core and is reset by
rst_n alone. The forwarded clock comes from a register on the falling edge of
clk_core whose input is the inverse of the divider, so eo_clk rises 1.5 core
periods (12.5 ns) after the data that it clocks is launched on clk_half,
whatever the reset timing. cc_strobe comes from a second falling-edge register
whose input is the same inverse ANDed with a strobe enable launched with
cc_code, so it is a copy of that clock gated to one pulse per drop. Against
the receiver's 7.5 ns setup this leaves 5.0 ns, and against its 2.0 ns hold it
leaves 2.17 ns (data changes 4.17 ns after the clock edge), before the
difference between the data and clock paths through pads of the same type.

Crossings: each ADC port enters clk_core through a Gray-pointer FIFO, SPI
requests enter clk_core and read data returns through toggle handshakes with
held data, drop_clk passes a two-stage synchronizer, and rst_n has one reset
synchronizer per domain. clk_half is derived from clk_core with a fixed phase
and needs no synchronizer.

Resets
------

rst_n resets every domain. Its assertion is asynchronous and each domain
leaves reset on its own clock through a two-stage synchronizer, except the SPI
shift logic, which is cleared while spi_cs_n is high. After rst_n rises the
SPI side stays in reset until the core has seen spi_cs_n high, so a transfer
that was in progress when rst_n fell is ignored to its end. Three CONTROL bits
reset parts of the core synchronously. While a part is in reset its port
accepts nothing.

.. list-table::
   :header-rows: 1

   * - reset
     - parts held
     - effect on the rest of the chip
   * - rst_n
     - everything
     - none, the chip is idle
   * - CONTROL.rx_a_reset
     - core side of receiver A, baseline A, delay line A write side and frame
       count
     - the trigger is disarmed, an open window is discarded and counted,
       slots stop because port A commits no frames, and the trigger stays
       disarmed until both ports have committed 512 frames
   * - CONTROL.rx_b_reset
     - the same for port B
     - the trigger is disarmed and an open window is discarded and counted.
       Slots continue on port A, and port B's delay line serves stale data
       that no event uses
   * - CONTROL.pipe_reset
     - trigger window, pulse accumulators, feature queue, unmixing engine
       (coefficients and bank state kept), drop queue, output queue,
       serializer, sequence number
     - registers, counters, receivers and delay lines keep running. Every
       drop still gets a strobe with code 0

The ADC clock domains hold only the FIFO write side, whose words capture the
pads.
A CONTROL reset of a port acts on the core side, which discards samples and
resynchronizes at the next frame strobe.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - all seven at their periods
   * - shift
     - 1
     - 1
     - clk_core at 40 ns clocks every register
   * - capture
     - 1
     - 0
     - clk_core at 40 ns clocks every register

In test mode the ADC, SPI and half-rate clocks are muxed to clk_core, the
reset synchronizers are bypassed, and the clock gates are opened through their
test enable while scan_en is high. Four chains enter on adc_a_data[0],
adc_a_data[1], adc_b_data[0] and adc_b_data[1] and leave on eo_data[0] to
eo_data[3] through the scan-out muxes in evp_chip.

Every register becomes a scan flop in the floorplan stage, with its enable on
scan_en. The chains are stitched after global placement. Each chain starts on
half of the registers of its head port's ADC clock, so that the head pad
feeds a register of its own clock, and goes on with a strip of core
registers, the west half of the die for the chains entering on the west
pads. The SPI and half-rate domains end the two chains that are shortest at
that point, and the strips even out the lengths. Registers on one
clock net stay together, in serpentine order from south to north, so that
neighbours in a chain mostly share a branch of the tree. A synchronizer's
first stage is always followed by its own second stage, so that no chain ends
on it and it feeds no other register. A lock-up latch (sg13g2_dllrq_1, open
while the launching clock is low) stands wherever a chain passes from one
clock tree to another. The clk_half divider and the two falling-edge
registers that drive eo_clk and cc_strobe stay out of the chains, because
their outputs are clock nets, and their scan inputs join their data inputs.
No falling-edge register is left in a chain, so no chain changes edge.
``make check-floorplan`` traces each chain from its scan-out mux back to its
head pad, and ``make scan-shift`` shifts a pattern through all four on the
final netlist.

Timing budgets
--------------

The SRAMs set the hardest core paths. At the slow corner the clock-to-output
time is 6.56 ns for the 512x64, 6.70 ns for the two-port 512x32 and 5.29 ns
for the 256x64. With 5% derate and 0.25 ns uncertainty in 8.333 ns, the read
path of a 512x64 keeps 8.333 - 0.25 - 1.05 x 6.56 = 1.19 ns for wire and the
capture register's setup (1.05 ns for the two-port macro), so every read data
bit is registered next to its pin. The multipliers take two pipeline stages.

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - margin
   * - ADC inputs
     - valid 4.5 ns after the port clock edge, held 1.0 ns
     - 5.5 ns of the 10 ns period, less the FIFO word register's setup and the
       skew between the data and clock pads, since both pass input pads of
       one type
   * - eo_data, eo_valid, cc_code
     - 7.5 ns setup and 2.0 ns hold at the receiver
     - 5.0 ns and 2.17 ns by the forwarded clock's phase
   * - spi_mosi, spi_cs_n
     - valid 16 ns after the rising spi_sclk edge
     - 24 ns of the 40 ns period
   * - spi_miso
     - settled 18 ns after the rising edge
     - 22 ns for clock pad, register and output pad (about 4.1 ns into
       10 pF)

Sort latency
------------

The requirement allows 108 core cycles plus one event's unmixing time from
window close to the sort decision. The interface states a stricter figure at
the ports, from the ADC clock edge that delivers the window's last sample of
port A to the first byte of the record, which the testbench measures. It is
shared out as follows.

.. list-table::
   :header-rows: 1

   * - stage
     - budget (core cycles)
   * - ADC edge to feature_last (receiver, baseline, slot, dump)
     - 63
   * - feature_last to result
     - 768 / MAC_LANES + 20
   * - result to sort decision and record
     - 4
   * - record to first byte on eo_data
     - 10
   * - total at 2 lanes, as built
     - 481 of 492
   * - total at 4 lanes
     - 289 of 300

Floorplan
---------

The die is square and the core is sized from the synthesized netlist. The
synthesis stage adds the area of every standard cell, with each flop counted
at the size of its scan twin, each load of a tie cell counted as a tie cell of
its own, and the buffers that ABC inserts left out because the floorplan stage
removes them. The SRAMs are added and the sum is divided by the target
utilization of 56%. The side is rounded up to the site width. The frozen
RTL at MAC_LANES = 2 gives these figures (RTL freeze run).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, ABC buffers left out
     - 64,278 cells, 0.994 mm2
   * - scan replacement
     - 0.153 mm2
   * - SRAMs (nine 784.48 x 191.34 um, one 685.49 x 219.77 um, one
       784.48 x 118.78 um)
     - 1.595 mm2
   * - core at 56%
     - 4.90 mm2, 2212.80 um square
   * - ring margin per side
     - 362.88 um
   * - die
     - 2938.56 um square

The clock tree, hold buffers, timing repair and antenna diodes take the
routed standard cells to 82,356 cells and 1.427 mm2, 61.8% of that core with
the SRAMs. At RTL freeze the outline is therefore derived from the routed
area instead: a square core of 2328.48 um at 56% (on the 30.24 um grid) and a
die of 3054.24 um, which is the outline proposed for the limits. The flow
uses this outline from then on, and the netlist's own estimate is written for
comparison only. With it, the placed design fills about 52% of the core and
the routed one about 56%. The floorplan check holds the placed design to 52%
and the final database to 56%, each within 3 points.

The ring margin holds the 70 um seal ring offset, the 70 um bond pad, the
180 um pad and 42.88 um for the core power ring (two 8 um rails, 3.0 um apart
on TopMetal1 and 5.0 um apart on TopMetal2, 4.5 um from the core) and the
escape of the pad signals. It is 12 times
30.24 um, the least common multiple of the site width (0.48 um) and the row
height (3.78 um), so that the core origin lies on both grids and the routing
tracks (0.48 um in x and 0.42 um in y on Metal1 to Metal5) land on the cells'
pins. Each edge holds 21 or 22 pads of 80 um between the corners, spread
evenly with at least 25 um of IO filler between every two, so no supply pad
abuts another. The core, not the pad ring, sets the die: a 22-pad edge needs
1.76 mm of pads against the 2.33 mm core side. Each signal port's terminal
lies on its pad cell's pad pin on Metal5, and the bond pad joins that pin
through the pin's own stack, so no signal net reaches above Metal5.

.. list-table::
   :header-rows: 1

   * - edge
     - pads, in order (west and east from south to north, north and south
       from west to east)
   * - west
     - adc_a_data[0] to [7], VDD, adc_a_clk, VSS, adc_a_frame, IOVDD,
       adc_a_data[8] to [15]
   * - east
     - adc_b_data[0] to [7], VDD, adc_b_clk, VSS, adc_b_frame, IOVSS,
       adc_b_data[8] to [15]
   * - north
     - IOVSS, spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq, VDD, VSS,
       eo_data[0] to [3], IOVDD, eo_clk, IOVSS, eo_valid, eo_data[4] to [7],
       VDD, VSS
   * - south
     - scan_en, test_mode, IOVDD, cc_code[0] to [3], VDD, rst_n, VSS,
       clk_core, VDD, drop_clk, VSS, cc_code[4] to [7], cc_strobe, IOVSS,
       IOVDD

Each port's clock pad sits in the middle of its data pads, so the FIFO word
registers that capture the pads and their local tree are short. The clk_core pad is in the middle
of the south edge, where the clock trunk starts.

Every SRAM has its signal pins on one long edge, which faces the logic that
uses it. The west stack starts 40 um from the core edge, a strip that carries
the ADC pad nets. FIFO A0 (MX, pins north) and A1 (R0, pins south) face a
90 um channel, a 120 um gap level with the adc_a_clk pad holds the ADC
receiver and baseline lane A, and A2 (MX) and A3 (R0) face a second channel.
The east stack is the mirror image for port B (R180 and MY). The coefficient
memory and the feature queue (both MX, pins north) sit on the south edge of
the core, 100 um apart on either side of the clk_core pad, and the output
queue (R0, pins south) sits on the north edge under the event output pads.
Every position is derived from the core outline and the pads' places and
rounded up to the row grid, so channels and gaps come out up to one row
(3.78 um) wider than planned.

.. list-table::
   :header-rows: 1

   * - size
     - value
     - derivation
   * - FIFO channel
     - 90 um
     - two macros' read registers and write buffers (about 2 x 192 scan flops
       of 63.5 um2) with their ties and muxes, about 30,000 um2 along 784 um at
       60%, give 64 um of rows, plus a 10 um keep-out on each pin edge
   * - front-end gap
     - 120 um
     - receiver and baseline lane of one port, about 45,000 um2 along 784 um
       at 60%, give 96 um of rows, plus two keep-outs
   * - clock gap
     - 100 um
     - room for the clock trunk and the rst_n and drop_clk nets between the
       two south macros
   * - keep-out
     - 10 um
     - a hard placement blockage around every macro, for pin access on Metal2
   * - centre strip
     - about 550 um
     - the core width less two stacks and two edge strips, for the pulse
       lanes, trigger, registers and unmixing logic

Every SRAM signal input but the clock pins has a cell of its own in the
first four rows outside the keep-out at its pin edge, fixed there before
global placement: the input's tie cell where it is held constant (2,325
inputs, the BIST pins and the bit masks among them), a diode where logic
drives it (813). Each gate so reaches a diffusion over a short Metal2 run,
as the stricter antenna deck asks (design review L22); in the clean build
of da42ecd the farthest such cell stands 20.9 um from its pin.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 is joined to the VDD and VSS pads. Its
two 8 um rails are 3.0 um apart on TopMetal1 and 5.0 um apart on TopMetal2,
whose rails run the die's width at the top and bottom: the kit's rule TM2.bR
asks 5.0 um between TopMetal2 lines where one is wider than 5.0 um over a run
of more than 50 um.
TopMetal1 and TopMetal2 straps (2.2 um wide at a 75.6 um pitch) cross the
core, Metal1 rails run along the rows, and a macro grid of Metal5 straps
(2.2 um at 20 um) over every SRAM crosses the macro's Metal4 supply pins
(VDD!, VDDARRAY! and VSS!) and meets the TopMetal1 straps. Signals route on
Metal2 to Metal5.

Clock tree
----------

The clock enters at the south centre and runs a trunk to the core's centre,
then an H-tree to the four quadrants and the 11 macro clock pins, balanced
with the flops without a planned macro advance. The clk_half divider is
clocked from an early tap of the core tree, so that the registers behind it
land in the same band of arrival times. The targets are a skew within 0.6 ns
over every register of clk_core and clk_half and every SRAM clock pin, an
insertion of at most 3.5 ns from the pad, and hold buffers under 10% of the
cell area. The sign-off command's clock figures count registers only, so the
project measures these three with its own script (``make clock-report``) at
the slow and fast corners. The ADC FIFO word registers have a short local
tree from their clock pad, and the SPI shift register one from spi_sclk.

The tree builder makes the clk_core tree, and the project's clock tree stage
then adds a strong buffer at the clk_core pad, a root buffer and two subtree
buffers for clk_half, moves branches that miss the median arrival by more
than 80 ps to taps of matching arrival within 250 um, and moves the divider to
the tap that puts the clk_half registers at the median. The divider (at size
2) and the half-rate mux are placed beside the pad buffer at the start of the
trunk, with the divider's data loads behind a buffer of their own, so that
the strong clk_half root buffer, not the divider, drives the long wire to the
registers. The mux's test input, which the tree builder joins to a leaf of
the core tree, is moved by the repair after routing to the trunk beside it,
so that clk_half is not a whole tree late in the test modes. A tree buffer left
with more than eight sinks gets a copy for each further eight. The repair
after the tree sees scan_en and test_mode free, and the tester's minimum input
delay of 0 against clk_core on the ADC and SPI inputs, so that the scan paths
and the test-mode input and reset paths get their hold buffers. The forwarded clock eo_clk leaves
on the output pad's rising edge while eo_data leaves on its faster falling
edge, so two delay cells stand in front of each eo_data and eo_valid pad to
keep the 2.0 ns hold at the slow corner.

The tree builder's own structure is kept, although the plan first called
for a trunk and an H-tree. A trunk of the project's own with the gated
branches hung on its taps left most gated branches about 1.0 ns late, since
the gated trees need a tap far ahead of the register leaves, and trunk
repeaters with balanced leaves and wide trunk wires met 0.502 ns at the tree
stage but spread to 0.767 ns after global route. A third design with short
clock stages (trunk repeaters, long leaf wires moved to nearer taps, and a
branch the tree stage would make later given its best tap first) met
0.491 ns at the tree stage and spread to 0.718 ns after global route, because
its short stages across an SRAM detour round it in routing. The present tree
read 0.614 ns there (run record Clock tree structure). Between the placement
estimate and extraction each register's
latency falls by 0.11 to 0.70 ns, so no tree balanced on an estimate holds
much under 0.5 ns, and the final balance is made on the extracted wires.

The tree is balanced with placement estimates, and extraction of the routed
wires spreads it further (0.58 ns estimated, 0.70 ns extracted on the RTL
freeze run). The repair after detailed routing therefore measures the tree on
an extracted copy of the routed database and puts a delay cell of about
0.2 ns on every register or SRAM clock pin that is more than 0.57 ns ahead of
the latest sink, and a buffer next to every register clock pin whose slew at
the slow corner is over 0.16 ns and every SRAM clock pin over 0.18 ns. The
sign-off limit is 150 ps at the typical corner, about 0.197 ns at the slow
one. An SRAM pin is given less margin because its buffer sits at the end of
the long wire that caused the slew and adds about 0.18 ns to the latest
arrival of the chip. The repair also takes clk_half's source latency again
from the divider path on each extraction, since the figure set at the clock
tree stage rests on placement estimates (0.185 ns late in the repair of v13).
A last step on the routed result gives a clock delay cell to a register that
still misses setup, and moves the slew buffer of an SRAM clock pin that ends
more than 0.57 ns after the earliest sink onto the net above its leaf.

In the test modes the tester drives the ADC inputs with a minimum delay of 0
against clk_core at its pad, while clk_core reaches the ADC receive registers
through the test clock muxes and the ADC trees, up to 3.2 ns later at the slow
corner. The repair after the tree could not delay these inputs, because the
flow's 8 ns bound from the ADC clocks to clk_core applied to them as well,
although that path exists only through the test muxes. The repair after
detailed routing drops the bound for these pins and puts a chain of delay
cells after each ADC input pad, as many as the pin's hold against clk_core
needs at the slow and the fast corner, but no more than its functional setup
slack at the slow corner allows with 0.5 ns to spare. The delay cells are
slower at the slow corner by a larger factor than the clock tree is, so on the
scan chain heads the setup bound stops the chain about one cell short of the
fast corner's need. The chains are counted before the repair's other steps,
which can take up the margin, so the second round counts them again on the
extracted result of the first and lengthens a chain that still falls short.

Sign-off level
--------------

The chip is signed off as one flat level, so the sign-off timing is already
flat and no separate flat timing run is needed. The limits that the sign-off
configuration includes are the specification's.
