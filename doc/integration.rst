Sninara-EVP integration notes
=============================

Sninara-EVP (top level evp_chip) is built flat in IHP SG13G2 on a square die
of 3054.24 um with a core of 2328.48 um. Its 85 pads form one ring of the
kit's sg13g2_io cells, 65 for signals and 20 for supplies, and the die is
bonded into an 88-lead QFN. The core runs from 1.2 V and the pads from 3.3 V,
so every signal at the board is a 3.3 V level. What the chip does at its pins
is specified in the Sninara-EVP interface, and the structure behind it is
described in the Sninara-EVP plan.

Figures that come from a build are those of release 1.0, commit c7dbc32
(tag v1.0), built from a fresh clone with an empty build folder by
``make signoff SIGNOFF_RUN=--release`` and signed off with the release bars
(run record Release 1.0 record), unless a section names another run.

Supplies
--------

The core, the SRAMs and the core side of the pads run from VDD and VSS. The
pad drivers and receivers run from IOVDD and IOVSS. All four supplies pass
round the ring by abutment of the pad cells, corners and fillers, so a supply
pad on one edge also feeds the others. Timing is signed off at three corners,
each with the pad library's view for the same voltages.

===========  ====  =======  ===========  ==============  ===========
supply       pads  nominal  slow corner  typical corner  fast corner
===========  ====  =======  ===========  ==============  ===========
VDD          6     1.20 V   1.08 V       1.20 V          1.32 V
VSS          6     0 V      0 V          0 V             0 V
IOVDD        4     3.3 V    3.0 V        3.3 V           3.6 V
IOVSS        4     0 V      0 V          0 V             0 V
temperature                 125 C        25 C            -40 C
===========  ====  =======  ===========  ==============  ===========

The slow corner (slow_1p08V_125C) is timed with maximum RC for setup, the fast
corner (fast_1p32V_m40C) with minimum RC for hold, and the typical corner
(typ_1p20V_25C) with nominal RC for clock slew and power.

=====  ====  =====================  ===  ===  =====  =====
edge   pads  signal                 VDD  VSS  IOVDD  IOVSS
=====  ====  =====================  ===  ===  =====  =====
west   21    18 inputs              1    1    1      0
south  21    5 inputs, 9 outputs    2    2    2      1
east   21    18 inputs              1    1    0      1
north  22    3 inputs, 12 outputs   2    2    1      2
total  85    44 inputs, 21 outputs  6    6    4      4
=====  ====  =====================  ===  ===  =====  =====

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut30mA.

Inside the ring a core ring on TopMetal1 and TopMetal2 (two 8 um rails on
each layer, 3.0 um apart on TopMetal1 and 5.0 um apart on TopMetal2, where
the kit's rule TM2.bR asks 5.0 um beside lines over 5.0 um wide) is joined to
the VDD and VSS pads and feeds straps of 2.2 um at a 75.6 um pitch across the
core. In the sign-off run at commit ec40672 on the clean-checkout build of
da42ecd, the power is 84.0 mW, on its simulated workload in functional mode
at the typical corner, and the record does not split it by supply. At that
power the static drop is 0.646% on VDD and 0.545% on VSS, against the
specification's 3% per rail, and the worst DC current density in the grid is
0.831 of the technology limit (a VDD Metal1 rail). The drop figure leaves out
the current of the pads themselves.

Power-up and reset
------------------

The kit's pad library states no order in which VDD and IOVDD must come up. Its
README, its drive-strength and input-performance notes and its Liberty data
sheets were read for one, and none is set by this design either. The chip has
no power-on reset of its own, so rst_n must be held low while the supplies
ramp.

The assertion of rst_n is asynchronous and needs no clock. While rst_n is low,
irq, eo_valid, cc_strobe, cc_code and spi_miso are low and SPI transfers are
ignored. In the signed-off run the four-state simulation of the routed netlist
found these outputs and eo_clk at known levels 20 ns into reset, before any
clock had run. The interface sets no minimum low time for rst_n.

Each domain leaves reset on its own clock, two edges after rst_n rises. A
domain whose clock has not started yet stays in reset, so an ADC receiver
leaves reset only once its ADC clock runs. The on-chip path from the rst_n pad
to the synchronizers is held to 8 ns.

.. list-table::
   :header-rows: 1

   * - part
     - clock
     - release of rst_n
   * - core (registers, counters, event pipeline, eo_clk and cc_strobe
       registers)
     - clk_core
     - two-stage synchronizer u_core_sync, bypassed in test mode
   * - clk_half divider
     - clk_core
     - second stage of u_core_sync, also in test mode
   * - write side of ADC receiver A
     - clk_adc_a
     - two-stage synchronizer u_adc_a_sync, bypassed in test mode
   * - write side of ADC receiver B
     - clk_adc_b
     - two-stage synchronizer u_adc_b_sync, bypassed in test mode
   * - SPI shift logic
     - clk_spi
     - cleared while spi_cs_n is high, and held after the release until the
       core has seen spi_cs_n high through u_cs_sync

After rst_n rises the host must keep spi_cs_n high for at least 40 ns, as
between transfers. The SPI shift logic leaves reset two core cycles after the
core has sampled spi_cs_n high, and a transfer that starts earlier may be
ignored. A transfer whose spi_cs_n fell before rst_n rose is ignored up to the
next rise of spi_cs_n. Note that the testbench still starts one write 16 ns
after the release and sees it take effect. That rests on the present RTL
timing, not on the interface, and host software must not rely on it (design
review, second reading, finding C6).

test_mode and scan_en must be driven or tied low in functional use.

Clocks
------

=========  ==================  ===============  ==================================
clock      pin (lead)          frequency        source
=========  ==================  ===============  ==================================
clk_core   clk_core in (33)    120 MHz          board, 25 MHz in test mode
clk_adc_a  adc_a_clk in (13)   100 MHz at most  ADC of port A, asynchronous
clk_adc_b  adc_b_clk in (54)   100 MHz at most  ADC of port B, asynchronous
clk_spi    spi_sclk in (87)    25 MHz at most   host, SPI mode 0 (idle low),
                                                asynchronous
clk_half   none                60 MHz           divider on clk_core, fixed phase
clk_eo     eo_clk out (75)     60 MHz           from the clk_half divider,
                                                free running after reset
clk_cc     cc_strobe out (42)  one per drop     gated copy of eo_clk
drop_clk   drop_clk in (36)    1 MHz at most    droplet generator, asynchronous
=========  ==================  ===============  ==================================

Every clock is timed with 0.25 ns of setup and 0.05 ns of hold uncertainty,
which is all the allowance there is for jitter of the board's sources.
clk_half clocks the output registers of the event and charge outputs and irq.
drop_clk is no clock on the chip. It enters clk_core through the two-stage
synchronizer u_drop_sync, and it must stay high and low for at least 3 core
periods (25 ns) each. The two ADC clocks cross into clk_core through
Gray-pointer FIFOs, and SPI requests and answers through toggle handshakes, so
their frequencies and phases are free within the limits above. Port A must
run for the chip to process events, and port B is resampled at the frame rate
of port A.

eo_clk and cc_strobe come from falling-edge registers of clk_core whose input
is the inverse of the clk_half divider. eo_clk therefore rises 1.5 core
periods (12.5 ns) after eo_data and eo_valid are launched on clk_half, and the
data holds until 4.17 ns after that edge, whatever the reset timing. cc_code
stands in the same relation to cc_strobe, whose single pulse is as wide as the
high phase of eo_clk (8.333 ns). Every drop gets one cc_strobe pulse, with
code 0 for a drop that carries no sorted event, within 10 core cycles of its
drop_clk rising edge. eo_clk leaves on the rising edge of its pad while
eo_data can leave on the faster falling edge, so two delay cells stand in
front of every eo_data and eo_valid pad to keep the 2.0 ns hold at the slow
corner.

Board timing
------------

Every budget below is counted at the chip's pins against the named edge of
the clock at its own pin, as sign-off times it. Skew between a clock and its
data on the board must fit inside these windows.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - reference
     - max delay
     - min delay (hold)
     - meaning at the board
   * - ADC A
     - adc_a_frame, adc_a_data[15:0]
     - rising adc_a_clk
     - input 4.5 ns
     - input 1.0 ns
     - valid from 4.5 ns after one edge to 1.0 ns after the next
   * - ADC B
     - adc_b_frame, adc_b_data[15:0]
     - rising adc_b_clk
     - input 4.5 ns
     - input 1.0 ns
     - as ADC A
   * - event output
     - eo_valid, eo_data[7:0]
     - rising eo_clk
     - output 7.5 ns
     - output -2.0 ns
     - receiver setup 7.5 ns and hold 2.0 ns, met with 5.0 ns and 2.17 ns
       by the clock's phase before pad differences
   * - charge code
     - cc_code[7:0]
     - rising cc_strobe
     - output 7.5 ns
     - output -2.0 ns
     - as the event output
   * - SPI in
     - spi_cs_n, spi_mosi
     - rising spi_sclk
     - input 16.0 ns
     - input 0.0 ns
     - valid 16 ns after the previous rising edge, spi_cs_n falling at
       least 20 ns before the first rising edge
   * - SPI out
     - spi_miso
     - rising spi_sclk
     - output 18.0 ns
     - output 0.0 ns
     - settled within 18 ns of each rising edge, which leaves 22 ns
       before the host samples it at 25 MHz
   * - interrupt
     - irq
     - clk_half
     - output 0.0 ns
     - output 0.0 ns
     - level to be read asynchronously, changes only on every second
       clk_core edge
   * - drop clock
     - drop_clk
     - clk_core
     - 8 ns to the synchronizer
     - not timed
     - asynchronous, no relation to any board clock
   * - reset
     - rst_n
     - clk_core
     - 8 ns to the synchronizers
     - not timed
     - asynchronous, no relation to any board clock

Every output is timed into the board load of 10 pF. That load lies above the
30 mA pad's Liberty capacitance limit at every corner (2.6 pF at the slow
corner), while the pad's delay tables reach 30 pF. The sign-off configuration
therefore lists the outside pin of each of the 21 output pads under
``[[timing.macro_pin]]``, which holds it to the range of its tables instead of
the limit. A board load above 10 pF is outside what was signed off, and one
above 30 pF is outside the pad's characterisation. Into 10 pF at the slow
corner the output register takes about 0.4 ns and the pad about 4.4 ns.
Inputs are timed with the edges of an sg13g2_buf_4 driver.

Test access
-----------

test_mode high muxes the ADC, SPI and half-rate clocks to clk_core, bypasses
the reset synchronizers and the SPI reset gating so that rst_n drives the
resets directly (the clk_half divider keeps its synchronizer), and puts the
four scan outputs on eo_data[3:0]. scan_en high shifts the chains and opens
every clock gate through its test enable, and scan_en low captures through the
functional paths. Both modes run clk_core at 40 ns (25 MHz).

=====  ==================  ================  =========
chain  scan-in (lead)      scan-out (lead)   registers
=====  ==================  ================  =========
0      adc_a_data[0] (22)  eo_data[0] (80)   2664
1      adc_a_data[1] (21)  eo_data[1] (79)   2664
2      adc_b_data[0] (45)  eo_data[2] (78)   2664
3      adc_b_data[1] (46)  eo_data[3] (77)   2664
=====  ==================  ================  =========

A chain's length in shift cycles equals its register count, because the
lock-up latches (sg13g2_dllrq_1) that stand wherever a chain passes from one
clock tree to another add no cycle. Loading a chain takes 2664 cycles,
106.56 us at 25 MHz. The clk_half divider and the two registers that drive
eo_clk and cc_strobe stay out of the chains, since their outputs are clocks;
their scan enables are tied low, so they run as in functional use in both
test modes and scan_en does not reach them. The chain lengths are those of
the layout of the mended RTL (run record Layout of the mended RTL); release
1.0's chains held 2631, 2631, 2629 and 2631 registers. ``make scan-shift`` shifted a pattern through all four chains of the
routed netlist in the signed-off run, and the setup and hold of both test
modes are given under Sign-off figures.

The tester works to a quarter of the scan period on every port, against the
rising edge of clk_core at its pin.

.. list-table::
   :header-rows: 1

   * - ports
     - min delay
     - max delay
     - meaning at the tester
   * - every input (adc_a_*, adc_b_*, spi_sclk, spi_cs_n, spi_mosi, rst_n,
       drop_clk, scan_en, test_mode)
     - 0 ns
     - 10 ns
     - driven between 0 and 10 ns after the clk_core edge
   * - every output
     - 0 ns
     - 10 ns
     - valid by 30 ns after the clk_core edge and held until the next edge

Hand-off views
--------------

The views are taken from the final database and sealed GDS of a build and
from the parasitics that its sign-off run extracted, so ``make signoff`` must
have run on the same build first. ``make views`` writes them into
build/views/, with SHA256SUMS and SIZES beside them. ``make views-update``
copies the small text views (the LEF, the three Liberty models and the three
SDC files) to views/ for committing.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - evp_chip.gds
     - the sealed GDS with seal ring and fill, as sign-off reads it
   * - evp_chip.lef
     - abstract of the die, each signal pin on the TopMetal2 of its 70 um
       bond pad and each supply pin on all of its bond pads
   * - evp_chip_slow_1p08V_125C.lib, evp_chip_typ_1p20V_25C.lib,
       evp_chip_fast_1p32V_m40C.lib
     - timing model of each corner under the functional constraints, with
       the supplies as pg_pin groups at the pad library's voltages
   * - evp_chip.v
     - netlist without the physical cells (fillers, decaps, IO fillers,
       corners and bond pads)
   * - evp_chip_physical.v
     - netlist with every cell and its supply pins
   * - evp_chip_slow_1p08V_125C.spef, evp_chip_typ_1p20V_25C.spef,
       evp_chip_fast_1p32V_m40C.spef
     - parasitics of each corner, copied from the sign-off run
   * - evp_chip_func.sdc, evp_chip_shift.sdc, evp_chip_capture.sdc
     - constraints of each mode, with every sourced file written inline
   * - SHA256SUMS, SIZES
     - checksum and size of every file above

Each Liberty model is written in its own OpenROAD session that reads only
that corner's cell, pad and SRAM Liberty and its SPEF, so that no corner's
delays reach another's model. The SRAMs have no -40 C view, so the fast
model takes their -55 C view, as sign-off does. The timing-model writer
relates an output only to a clock on an input port, so the outputs launched
on clk_half and the arcs of eo_clk and cc_strobe are related to the clk_core
edge that makes them. Output arcs are tables over the load axis of the pad's
own tables, and the board load is applied by the reader of the model.

``make views-check`` reads the LEF and the Liberty models back in OpenROAD,
then the netlist with each corner's SPEF in OpenSTA, in the functional mode at
every corner and in both test modes at the slow corner. Its bad input, run by
``make views-check-bad``, is a LEF whose eo_valid pin is cut from its bond
pad, and it must fail.

``make release-reports`` writes excerpts of the clock tree, timing and IR
reports for integration to runs/release_1_0/, from the same final database and
sign-off run.

The small views in views/ are those of the layout of the present RTL: the
clean-checkout build of commit da42ecd (run record Layout with the SRAM pin
cells). Sign-off's rebuilt
check compares them with each new build, Liberty figures within 1% or 0.5 ps.
Release 1.0's views, built from the final database of commit ebf6c26, which
is byte for byte that of the release, are in views/ at commit c7dbc32. The timing model writer lists a pin's timing
groups in no fixed order, which failed that check on the candidate, so the
model script sorts each pin's groups. The large views are not committed. Their
sizes and checksums for the release are in the run record Release 1.0 record.

Bonding
-------

The package, the bond-wire rules and the lead table, with each pad's lead,
side, cell kind and centre, are given in the Sninara-EVP pad list, which
``make pad-list`` writes from the placed database. The die is centred on the
exposed pad of an 88-lead QFN with a 10 mm body and a 0.4 mm lead pitch. Its
22 leads a side are numbered anticlockwise from the north end of the west
side, and the middle lead of the west, south and east sides (leads 12, 34 and
56) is not connected. Each pad carries a 70 um bond pad. The bond pads are
115 um apart on the west, south and east edges and about 110 um apart on the
north edge, which holds 22 pads. ``make check-bonding`` holds every wire of
the final database to the length, angle and pitch limits of the pad list, and
``make bonding-diagram`` draws the wires to runs/bonding_diagram.png.

Sign-off figures
----------------

The present layout's figures are from the sign-off run at commit
ec40672 on the clean-checkout build of da42ecd, which ended SIGNOFF PASS
(run record Layout with the SRAM pin cells); release
1.0's are from the clean checkout of commit c7dbc32 (run record Release 1.0
record).

==============================  ==============================  ==============================
figure                          present layout                  release 1.0
==============================  ==============================  ==============================
verdict                         SIGNOFF PASS                    SIGNOFF PASS, release bars
setup, slow corner              +0.040 ns functional,           +0.052 ns functional,
                                +1.103 ns shift and capture     +0.736 ns shift and capture
hold, fast corner, every mode   +0.068 ns                       +0.054 ns
scan_en to the scan enables     timed in the capture mode, met  not timed
cc_code output hold, slow       +0.130 ns                       met
clock tree skew, slow corner    0.565 ns (insertion 2.903 ns)   0.569 ns (insertion 2.939 ns)
clock tree skew, fast corner    0.327 ns (insertion 1.355 ns)   0.323 ns (insertion 1.389 ns)
clock pin slew, typical corner  117.3 ps                        120.0 ps
DRC, LVS                        no marker on the decks that     no marker on the decks that
                                sign-off runs, the own TM2.bR   its sign-off ran; breaks TM2.bR
                                deck among them; 24 of 24       (not checked then); 24 of 24
stricter antenna deck           no marker on 31 rules           no marker on 31 rules
cells, utilization              85,378 placed, 56.4% of the     82,649 placed, 55.8% of the
                                core with the SRAMs             core with the SRAMs
==============================  ==============================  ==============================

Open items
----------

These points stand as they are:

* Release 1.0's RTL has the faults of design review V1 to V4: register
  writes of TRIGGER_SELECT, FEATURE_SELECT and SCALE_SHIFT that meet a slot,
  a close or an event can give it a mix of the old and new values, and frames
  of one or two samples lose baseline updates and, in a run of strobes at
  100 MHz, samples. The present RTL mends them, and its layout is signed off
  (run record Layout with the SRAM pin cells) but has had no release run.
* Release 1.0's layout has its TopMetal2 ring rails 3.0 um apart and breaks
  the kit's rule TM2.bR (5.0 um), which its sign-off did not check (design
  review L26).
* Release 1.0's sign-off held scan_en by case analysis in both test modes,
  so scan_en's paths to the scan enables were not timed (design review V5).
  The tester must treat scan_en's timing as unverified on release 1.0.

* On the present layout the thinnest sign-off margins are the functional
  setup (+0.040 ns) and hold (+0.068 ns), and the clock tree's skew at the
  slow corner is 0.565 ns against 0.6 ns. The repair after routing makes
  them: before it, the routed result missed setup by 3.12 ns and hold by
  2.31 ns in the flow's extraction.
* The kit's extra DRC decks are left out of sign-off. On the RTL freeze run
  three of them were clean and three ran for over 55 minutes each without
  finishing.
* The DRC of the sign-off lists 1,056 Pad.fR markers where the kit's bond pad meets its
  I/O cell. They are noted and not counted.
* The lead length and width, the exposed pad size and the bond-wire limits
  in the pad list are assumptions until the leadframe drawing of the
  assembly house is at hand.
