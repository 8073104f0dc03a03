Sninara-EVP interface
=====================

Sninara-EVP receives 32 detector channels on two source-synchronous ADC ports,
forms one event per trigger window, and answers each event with a record on the
event output port and a charge code at the drop that carries the cell. The host
programs it over SPI. This document states what is seen at the pins and in the
registers, and is complete enough to verify the chip from. Internal structure
is described in the Sninara-EVP plan.

Pins
----

All levels are 1.2 V core logic behind 3.3 V pads. Every output drives 10 pF.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - clock
     - function
   * - adc_a_clk
     - in
     - own
     - forwarded ADC clock of port A, 100 MHz
   * - adc_a_frame
     - in
     - adc_a_clk
     - high with the sample of detector 0 of port A
   * - adc_a_data[15:0]
     - in
     - adc_a_clk
     - sample, unsigned straight binary, one per rising edge
   * - adc_b_clk, adc_b_frame, adc_b_data[15:0]
     - in
     - adc_b_clk
     - port B, detectors 16 to 31, as port A
   * - clk_core
     - in
     - own
     - core clock, 120 MHz
   * - rst_n
     - in
     - async
     - chip reset, active low
   * - drop_clk
     - in
     - async
     - drop clock from the droplet generator, at most 1 MHz, high and low for at least 3 core periods each
   * - eo_clk
     - out
     - own
     - forwarded clock of the event output, clk_core divided by 2, free running
   * - eo_valid
     - out
     - eo_clk
     - high while eo_data carries a record byte
   * - eo_data[7:0]
     - out
     - eo_clk
     - record bytes
   * - cc_strobe
     - out
     - own
     - one pulse per drop, a gated copy of the forwarded clock
   * - cc_code[7:0]
     - out
     - cc_strobe
     - charge code of the drop
   * - spi_sclk
     - in
     - own
     - SPI clock, at most 25 MHz, idle low (mode 0)
   * - spi_cs_n
     - in
     - spi_sclk
     - SPI select, active low
   * - spi_mosi
     - in
     - spi_sclk
     - SPI data in, sampled on the rising edge of spi_sclk
   * - spi_miso
     - out
     - spi_sclk
     - SPI data out, launched on the rising edge of spi_sclk
   * - irq
     - out
     - clk_half
     - interrupt, active high level, changing only on every second clk_core edge
   * - test_mode
     - in
     - static
     - 0 in functional use
   * - scan_en
     - in
     - static
     - 0 in functional use

The host must hold test_mode and scan_en low. With test_mode high, every
register is clocked by clk_core, the reset synchronizers are bypassed, and
eo_data[3:0] carry the scan chain outputs.

Timing at the pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - reference
     - budget
   * - adc_a_frame, adc_a_data
     - rising adc_a_clk at its pin
     - valid from 4.5 ns after one edge to 1.0 ns after the next
   * - adc_b_frame, adc_b_data
     - rising adc_b_clk at its pin
     - as port A
   * - eo_valid, eo_data
     - rising eo_clk at its pin
     - the receiver needs 7.5 ns of setup and 2.0 ns of hold
   * - cc_code
     - rising cc_strobe at its pin
     - as the event output
   * - spi_cs_n, spi_mosi
     - rising spi_sclk
     - valid 16 ns after the previous rising edge
   * - spi_miso
     - rising spi_sclk
     - changes after each rising edge, settled within 18 ns
   * - spi_cs_n falling
     - first rising spi_sclk
     - at least 20 ns before it

Data on eo_data, eo_valid and cc_code is launched 12.5 ns (1.5 core periods)
before the rising edge of its forwarded clock and held until 4.17 ns after it.
The two ADC clocks are asynchronous to clk_core and to each other, with a
frequency of at most 100 MHz each.

Resets
------

rst_n resets the whole chip. Its assertion is asynchronous, and each clock
domain leaves reset on its own clock two edges after rst_n rises, so an ADC
port takes its first sample on the third rising edge of its clock after rst_n
rises. Three CONTROL bits hold parts of the chip in reset while they are 1.
The registers, the counters, the drop count and the SPI slave are reset by
rst_n and by no CONTROL bit.

.. list-table::
   :header-rows: 1

   * - reset
     - what is reset
     - what is seen while it is held
     - after release
   * - rst_n
     - everything
     - irq, eo_valid, cc_strobe, cc_code and spi_miso low. SPI transfers are
       ignored.
     - registers at their reset values. A transfer whose spi_cs_n fell before
       rst_n rose is ignored up to the next rise of spi_cs_n. spi_cs_n must
       stay high for 40 ns after rst_n rises, and a transfer that starts
       earlier may be ignored.
   * - CONTROL.rx_a_reset
     - port A receiver, baseline lane A, delay line A (frame count, buffers)
     - port A samples are ignored. An open window is closed, discarded and
       counted. The trigger is disarmed.
     - samples are taken from the next frame strobe on. The trigger stays
       disarmed until both ports have committed 512 frames since their last
       reset or time-out.
   * - CONTROL.rx_b_reset
     - port B, as for port A
     - as for port A
     - as for port A
   * - CONTROL.pipe_reset
     - trigger window, pulse accumulators, feature queue, unmixing engine,
       drop queue, output queue and serializer, sequence number
     - no window opens and no record is written. A record being sent stops
       at once with eo_valid low, so the host must discard a record shorter
       than 56 bytes. cc_strobe still pulses at every drop with cc_code 0.
       An open window is closed and not counted in WINDOWS_DISCARDED. A
       pending bank swap takes effect at once, since the engine is idle.
     - the trigger arms as soon as the ports are ready. The coefficient banks
       and the active bank are kept.

Register accesses work while any CONTROL reset is held, and a write in the
first core cycle after a release takes effect as in normal operation.

SPI
---

A transfer starts when spi_cs_n falls and ends when it rises. Bits are sent
most significant first. Byte 0 is the command (bit 7 set for a write, clear for
a read, other bits ignored) and byte 1 is the register address.

* A write sends two data bytes, high byte first. The write takes effect in the
  core within 8 core cycles after the 32nd rising edge of spi_sclk. Bits after
  the 32nd are ignored.
* A read sends one dummy byte, and the chip then returns the 16-bit register
  value on spi_miso. The host samples bit 15 on rising edge 25 and bit 0 on
  rising edge 40. spi_miso is 0 at other times. The value is taken in the core
  between rising edges 16 and 24.

A transfer cut short before its 32nd edge (write) has no effect. A transfer
whose spi_cs_n fell before rst_n rose is ignored up to the next rise of
spi_cs_n, so an rst_n pulse in the middle of a transfer never leaves the rest
of it decoded as a new command. spi_cs_n must be high for at least 40 ns
after rst_n rises and between transfers. A transfer that starts less than
40 ns after rst_n rises may be ignored, because the SPI logic leaves reset
only once the core has seen spi_cs_n high. Addresses not listed below read as 0, and
writes to them are ignored.

ADC ports
---------

Each port delivers one sample per rising edge of its clock. The sample with
adc_x_frame high is detector 0 of the port, and the next 15 samples are
detectors 1 to 15 (port B: detectors 16 to 31). A frame is complete when
all 16 samples have arrived in order, and it is committed at its 16th
sample. Two cases are frame errors, which FRAME_ERRORS_x counts:

* a frame strobe after fewer than 16 samples. The incomplete frame is
  discarded, and the sample with the strobe starts a new frame.
* a 17th sample without a strobe. The complete frame stands, and samples are
  discarded up to the next strobe.

The samples of a discarded frame have already updated their detectors'
baselines. A port that delivers no sample for 64 core cycles is in
time-out (STATUS.timeout_x), which is counted once in TIMEOUTS_x, and it leaves
time-out with its next sample. A time-out does not end a frame. The samples
after it complete the frame. A port in time-out closes and discards an open
window and disarms the trigger, as a reset of that port does.

Samples
~~~~~~~

For each detector the chip tracks a baseline B, kept as an unsigned number with
8 fraction bits and initialized by the detector's first sample after a reset of
its port (B = x). For each later sample x with integer baseline b = floor(B):

* restored value r = x - b, a 17-bit signed number
* if r < BASELINE_GATE the baseline tracks: B = B + (x - B) / 2^k, with k =
  BASELINE_CONTROL.shift and the division an arithmetic shift of the 8-fraction
  bit difference (rounding towards minus infinity)
* otherwise B is held, since the sample belongs to a pulse.

The value stored in the delay line is r + 1024, saturated to 0 and 65,535. The
pulse logic works on s = stored - 1024, so s lies between -1024 and 64,511. The
first sample of a detector after its port's reset gives r = 0.

Frame slots and delays
~~~~~~~~~~~~~~~~~~~~~~

A frame of a port is committed when its 16 samples have been buffered and
written to the delay line. This happens on the 8th or 9th rising edge of
clk_core after the ADC clock edge of the 16th sample, unless a slot holds the
write. The spread of one edge comes from the clock-domain crossing of the
receive FIFO. Port A commits are at least 19 core cycles apart, and a port B
commit waits while a slot reads. The frame count of a port (0 after its reset)
is the number of frames it has committed. Each commit of a port A frame starts
a frame slot. In a slot, the chip reads for each detector d the sample of frame
N - DELAY[d], where N is the newest frame of the detector's port committed
before the slot started. Port B is therefore resampled at port A's rate. When
the two ADC clocks differ, one port B frame is used twice, or skipped, on
average once in every fA / abs(fA - fB) frames, fA and fB being the ADC clock
frequencies. When the two ports' frames end within two core periods of each
other, a slot may read either port B frame. A port B frame can then be used
twice and the next skipped several times in a row, also at equal clock rates. A
committed frame is never overwritten while a slot that can read its address is
in progress, so delays 0 and 511 give frames N and N - 511 at every phase of
port B against port A. Port A must run for the chip to process events. A
detector's delayed sample is valid once its port has committed DELAY[d] + 1
frames, and the trigger waits for 512.

Trigger and window
~~~~~~~~~~~~~~~~~~

The trigger sum of a slot is the sum of s over the detectors selected in
TRIGGER_SELECT_A and TRIGGER_SELECT_B. The trigger is armed when CONTROL.run is
1, both ports are ready (512 frames committed since their last reset or
time-out), neither port is in time-out or reset, the event pipeline is not in
reset, no window is open, and at least two slots have passed since the last
window closed. A window opens in the first slot, while armed, whose trigger sum
is greater than THRESHOLD (signed). That slot is the first of the window, which
holds WINDOW_LENGTH slots (1 to 64). A window keeps the WINDOW_LENGTH of its
first slot. When the window opens, the slot count and the drop count are
latched as the event's timestamp and drop number. The slot count of a slot is
its number since rst_n, the first slot being 1, modulo 2^32.

For every detector, over the slots of the window:

* height is the largest s, 17-bit signed
* area is the sum of s, 24-bit signed
* width is the number of samples with s greater than WIDTH_THRESHOLD (signed),
  0 to 64.

A write of WIDTH_THRESHOLD applies from the next sample compared, so the
widths of a window that it meets can mix both values, detector by detector.

At the window's close the 32 features, one per detector as FEATURE_SELECT
chooses, are written to the feature queue in detector order. If the queue holds
16 events, the event is dropped and FEATURE_QUEUE_DROPS counts it. An event
keeps its place in the queue until its abundances are complete. The window
counts in WINDOWS when it opens, and in WINDOWS_DISCARDED if a reset or a
time-out of a port closes it before its end.

Unmixing
~~~~~~~~

The unmixing engine takes events from the feature queue in order. For event
features f[j] (feature words as signed 32-bit numbers) and coefficients
C[i][j] of the active bank, abundance i (0 to 23) is

``a[i] = saturate16( (sum over j of C[i][j] * f[j]) >> SCALE_SHIFT )``

with an arithmetic shift and saturation to -32,768 and 32,767. Each event takes
768 / MAC_LANES core cycles of the engine, and consecutive events overlap, so
the sustained rate is one event per 768 / MAC_LANES cycles. MAC_LANES is 2 or 4,
and is read in VERSION.

The coefficient memory holds two banks. Word 32g + j of a bank holds C[4g + i][j]
in bits 16i + 15 to 16i, for i from 0 to 3, j from 0 to 31 and g from 0 to 5.
Bank 0 is at word addresses 0 to 191 and bank 1 at 256 to 447. The host writes
the four coefficients of a word into COEF_STAGE0 to COEF_STAGE3 and then writes
the word address into COEF_ADDRESS, which commits the word. A commit is refused,
and COEF_REFUSED counts it, when its address is outside both banks, when its
bank is the active bank, or when a bank swap is pending. An accepted commit is
written within 20 core cycles, and costs the engine at most one stall cycle
(COEF_STALLS). A write of COMMAND.swap_bank makes a swap pending
(STATUS.swap_pending). The swap takes effect at the next event boundary of the
engine, or at once if the engine is idle: STATUS.active_bank then changes and
IRQ_STATUS.bank_swapped is set. Every event is computed wholly with one bank.
After rst_n bank 0 is active and the contents of both banks are undefined.

Sort
~~~~

Gate g (0 to 7) is inside when X_MIN <= a[X_SELECT] <= X_MAX and Y_MIN <=
a[Y_SELECT] <= Y_MAX, all signed. A select above 23 makes the gate never inside.
Sort mask k (0 to 3) matches when its CODE is not 0, all gates in REQUIRED are
inside, and no gate in EXCLUDED is. The lowest matching mask gives the event's
charge code. An event with no matching mask is unsorted.

Each event has the target drop T = (drop number + DROP_DELAY) modulo 2^16. When
the sort decision is made, with D the current drop count:

* if T - D, as a 16-bit signed number, is 0 or less, the decision is late. It is
  counted in LATE_DECISIONS and enters no queue.
* otherwise a sorted event enters the drop queue with T and its code. If the
  16 entries are full it is refused and counted in DROP_QUEUE_FULL.
* an unsorted or refused event poisons its target drop T: any queued entry for
  T, and any entry for T that is queued later, is aborted at T.

At each rising edge of drop_clk the drop count D increments. drop_clk high
while rst_n rises is no drop, and a rising edge less than 25 ns after rst_n
rises may not be counted. The drop D is resolved within 10 core cycles: one
code is sent on cc_code with one pulse of cc_strobe. The code is 0 when no
entry has target D, the entries' code when all entries for D have the same code
and none is aborted, and 0 otherwise. The last case is a coincidence abort,
counted in COINCIDENCE_ABORTS when at least one entry was present. A decision
made in the same core cycle as a drop edge is compared with the incremented
count. DROP_DELAY must stay below 32,768 and constant while events are in
flight; after a change, the order of entries made with the old and new delay is
free.

Event records
~~~~~~~~~~~~~

At the sort decision a record of 7 words of 64 bits is written to the output
queue (256 words), or dropped whole when fewer than 7 words are free
(OUTPUT_QUEUE_DROPS). Records leave in order on eo_data, 8 bytes per word, most
significant byte first, one byte per eo_clk period, with eo_valid high for all
56 bytes and low for at least one period between records.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - 0
     - 63:32
     - timestamp (slot count when the window opened)
   * - 0
     - 31:24
     - gate vector, bit g set when gate g is inside
   * - 0
     - 23:16
     - sort result, below
   * - 0
     - 15:0
     - sequence number, 0 for the first sort decision after rst_n or
       CONTROL.pipe_reset and incremented for every later one
   * - 1 to 6
     - 63:48, 47:32, 31:16, 15:0
     - abundances 4(w - 1) to 4(w - 1) + 3 of word w

.. list-table::
   :header-rows: 1

   * - sort result bit
     - meaning
   * - 1:0
     - index of the matching mask, 0 when none matched
   * - 2
     - a mask matched
   * - 3
     - late decision
   * - 4
     - refused by a full drop queue
   * - 7:5
     - 0

Sort latency
~~~~~~~~~~~~

For an isolated event, with empty queues and no coefficient traffic, the first
byte of its record is on eo_data at most 108 + 768 / MAC_LANES core cycles
after the port A ADC clock edge that delivers detector 15 of the frame of the
window's last slot. This figure contains the receive path, the slot and the
record output as well as the sort decision, so it bounds the latency from
window close to sort decision from above.

Registers
---------

Registers are 16 bits. Fields not listed read 0. Counters are 16 bits, saturate
at 65,535, are cleared by rst_n and by COMMAND.clear_counters, and are not
cleared by CONTROL resets. COMMAND.clear_counters clears the counters at 0x90
to 0x9F, not the drop count or the slot count.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - R
     - 0x4576
     -
   * - 0x01
     - VERSION
     - R
     - 0x0100 + MAC_LANES
     - 3:0 MAC_LANES, 15:8 revision
   * - 0x02
     - CONTROL
     - RW
     - 0x0000
     - 0 run, 1 rx_a_reset, 2 rx_b_reset, 3 pipe_reset
   * - 0x03
     - COMMAND
     - W
     -
     - 0 swap_bank, 1 clear_counters (each acts when written with 1)
   * - 0x04
     - STATUS
     - R
     -
     - 0 armed, 1 ready_a, 2 ready_b, 3 timeout_a, 4 timeout_b,
       5 window_open, 6 active_bank, 7 swap_pending

       8 engine_busy: an event whose features are all in the feature queue
       waits or is being computed

       9 output_queue_empty: no record word is in the output queue or being
       sent
   * - 0x05
     - IRQ_STATUS
     - R, write 1 to clear
     - 0x0000
     - 0 frame_error, 1 timeout, 2 window_discarded, 3 feature_queue_drop,
       4 coef_refused, 5 drop_queue_full, 6 late_decision,
       7 coincidence_abort, 8 output_queue_drop, 9 bank_swapped,
       10 fifo_overflow, 11 record_written
   * - 0x06
     - IRQ_ENABLE
     - RW
     - 0x0000
     - as IRQ_STATUS
   * - 0x08
     - THRESHOLD_LOW
     - RW
     - 0x0000
     - bits 15:0 of the 24-bit signed threshold
   * - 0x09
     - THRESHOLD_HIGH
     - RW
     - 0x0000
     - 7:0 bits 23:16
   * - 0x0A
     - TRIGGER_SELECT_A
     - RW
     - 0x0000
     - bit d selects detector d
   * - 0x0B
     - TRIGGER_SELECT_B
     - RW
     - 0x0000
     - bit d selects detector 16 + d
   * - 0x0C
     - WINDOW_LENGTH
     - RW
     - 0x0010
     - 6:0 slots, 0 acts as 1 and values above 64 as 64
   * - 0x0D
     - WIDTH_THRESHOLD
     - RW
     - 0x0000
     - signed
   * - 0x0E
     - BASELINE_CONTROL
     - RW
     - 0x0004
     - 3:0 shift k
   * - 0x0F
     - BASELINE_GATE
     - RW
     - 0x0100
     - unsigned, baseline held when r >= gate
   * - 0x10
     - DROP_DELAY
     - RW
     - 0x0000
     - 14:0 drops
   * - 0x11
     - SCALE_SHIFT
     - RW
     - 0x0000
     - 5:0, values above 47 act as 47
   * - 0x12
     - COEF_ADDRESS
     - W
     -
     - 8:0 word address, a write commits the staged word
   * - 0x14 to 0x17
     - COEF_STAGE0 to COEF_STAGE3
     - RW
     - 0x0000
     - COEF_STAGEi is bits 16i + 15 to 16i of the staged word
   * - 0x18 to 0x1B
     - FEATURE_SELECT0 to FEATURE_SELECT3
     - RW
     - 0x0000
     - detector 8n + m at bits 2m + 1 to 2m of FEATURE_SELECTn: 0 area,
       1 height, 2 width, 3 zero
   * - 0x20 to 0x3F
     - DELAY0 to DELAY31
     - RW
     - 0x0000
     - 8:0 delay of detector d in frames
   * - 0x40 + 8g
     - GATE_SELECT (g from 0 to 7)
     - RW
     - 0x0000
     - 4:0 X_SELECT, 12:8 Y_SELECT
   * - 0x41 + 8g
     - GATE_X_MIN
     - RW
     - 0x0000
     - signed
   * - 0x42 + 8g
     - GATE_X_MAX
     - RW
     - 0x0000
     - signed
   * - 0x43 + 8g
     - GATE_Y_MIN
     - RW
     - 0x0000
     - signed
   * - 0x44 + 8g
     - GATE_Y_MAX
     - RW
     - 0x0000
     - signed
   * - 0x80 + 4k
     - MASK_GATES (k from 0 to 3)
     - RW
     - 0x0000
     - 7:0 REQUIRED, 15:8 EXCLUDED
   * - 0x81 + 4k
     - MASK_CODE
     - RW
     - 0x0000
     - 7:0 charge code, 0 disables the mask
   * - 0x90
     - FRAME_ERRORS_A
     - R
     - 0
     - counter
   * - 0x91
     - FRAME_ERRORS_B
     - R
     - 0
     - counter
   * - 0x92
     - TIMEOUTS_A
     - R
     - 0
     - counter
   * - 0x93
     - TIMEOUTS_B
     - R
     - 0
     - counter
   * - 0x94
     - OVERFLOWS_A
     - R
     - 0
     - counter of samples lost to a full receive FIFO
   * - 0x95
     - OVERFLOWS_B
     - R
     - 0
     - counter
   * - 0x96
     - WINDOWS
     - R
     - 0
     - counter
   * - 0x97
     - WINDOWS_DISCARDED
     - R
     - 0
     - counter
   * - 0x98
     - FEATURE_QUEUE_DROPS
     - R
     - 0
     - counter
   * - 0x99
     - COEF_REFUSED
     - R
     - 0
     - counter
   * - 0x9A
     - DROP_QUEUE_FULL
     - R
     - 0
     - counter
   * - 0x9B
     - LATE_DECISIONS
     - R
     - 0
     - counter
   * - 0x9C
     - COINCIDENCE_ABORTS
     - R
     - 0
     - counter
   * - 0x9D
     - OUTPUT_QUEUE_DROPS
     - R
     - 0
     - counter
   * - 0x9E
     - RECORDS
     - R
     - 0
     - counter of records written to the output queue
   * - 0x9F
     - COEF_STALLS
     - R
     - 0
     - counter of engine stall cycles
   * - 0xA0
     - DROP_COUNT
     - R
     - 0
     - drop count D
   * - 0xA1
     - SLOT_COUNT_LOW
     - R
     - 0
     - bits 15:0 of the slot count

The interrupt causes in IRQ_STATUS are set by the events that the counters of
the same names count, frame_error by either port's frame errors, timeout by
either port entering time-out, fifo_overflow by either port's overflows, and
record_written by every record written to the output queue. A record is counted
when its last word is written to the output queue, up to 6 core cycles after
its first byte is launched. irq is high while any cause is set whose enable bit
is set. It follows IRQ_STATUS and IRQ_ENABLE one or two clk_core cycles later,
because it is registered on the half-rate clock.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - delay line read in a slot and a buffered frame write of the same port
     - the write waits until no slot is reading that port. A detector with
       delay 0 reads the newest frame committed before the slot started, and
       one with delay 511 the frame 511 older, at every phase
   * - port A frame commit and a port B frame commit in one cycle
     - both complete. The slot that the port A commit starts reads port B's
       frame only if it was committed before that cycle
   * - TRIGGER_SELECT_A or TRIGGER_SELECT_B write and a slot
     - the slot's trigger sum and threshold take the selection in force at
       the port A commit that starts the slot, old or new
   * - FEATURE_SELECT write and a window's close
     - all 32 features of the event take the value in force at its close
   * - SCALE_SHIFT write and an event being computed
     - all 24 abundances of the event take the value in force at its first
       coefficient read, old or new
   * - feature queue write at a window close and the engine's reads
     - the write goes to a free event slot. An event that finds no free slot is
       dropped and counted, and the events already queued are not affected
   * - coefficient commit and the engine's reads
     - the commit waits for a cycle in which the engine does not read, and
       after 16 cycles stalls the engine for one cycle. Results are not changed
   * - coefficient commit and a bank swap
     - a commit while a swap is pending is refused. A swap requested while an
       event is being computed takes effect after that event
   * - sort decision and a drop edge in one cycle
     - the decision is compared with the incremented drop count
   * - entries for the same drop
     - equal codes give that code; different codes, or a poisoned drop, give 0
       and a coincidence abort
   * - record and a full output queue
     - the record is dropped whole, counted, and later records are not affected
   * - SPI write and a CONTROL reset, or a read of a counter that is counting
     - the register write takes effect. A counter read returns its value from
       one core cycle
   * - SPI transfer and rst_n
     - a transfer whose spi_cs_n fell while rst_n was low is ignored. A transfer
       in progress when rst_n falls is lost
   * - COMMAND.clear_counters and a counted event in one cycle
     - the counter is cleared and the event is not counted
