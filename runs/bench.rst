Testbench on the RTL
====================

The testbench was run by the sign-off command
(``signoff run signoff/evp_chip.toml --only lock,design,bench,mutants``) on
the RTL with MAC_LANES = 2. Its eight runs (workload, latency, review_sort,
review_spi, resets, queues, channels, rearm) passed. Verilator reports 21 s of
run time for the eight together, under the 40 s limit. The first version of
the bench had six runs; the channels and rearm runs came from the mutant
survivors below.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 240 s
   figures: bench_mac_lanes=2 bench_event_interval=384 bench_sort_latency=455

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result
   * - mac_lanes
     - 2 to 4
     - 2
   * - event_interval x mac_lanes
     - at most 768
     - 384 x 2 = 768 (mean 384.05 over records 3 to 21 of the workload)
   * - sort_latency - 768 / mac_lanes
     - at most 108
     - 455 - 384 = 71

The sort latency is measured at the ports, from the ADC clock edge that
delivers detector 15 of the window's last port A frame to the first byte of
the record, so it also holds the receiver, the slot, the feature dump and the
record output. An earlier build with four lanes gave 192 and 265, and the
build before the receiver fix below gave 457.

The event interval meets its limit exactly, with no cycle to spare, because
the engine starts the next event in the cycle after the last MAC cycle of the
previous one. The bench was also run outside the sign-off command from three
random starts and from all ones, and passed.

Mutants
-------

The first mutant check (``--only mutants``) caught 23 of 30 mutants over all
modules, below the bar of 26, and 14 of 20 in control logic. The survivors
pointed at sparse test data: only a few detectors carried checked pulses and
baselines, and the receive FIFO never overflowed. A seventh run
(``channels``) was added, in which all 32 detectors carry their own baseline
and a pulse that sets the high bits of the stored value, with every feature
kind checked, and both ports run at 125 MHz for 30 frames to overflow the
receive FIFOs. That is above the specification's 100 MHz, on purpose, and
only OVERFLOWS above 0, the interrupt and the counter clear are checked. The
``resets`` run gained a port B time-out inside an open window and an rst_n
release 3 ns before a frame strobe.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - bar
   * - all modules
     - 23 of 30
     - 27 of 30
     - 26
   * - control logic
     - 14 of 20
     - 17 of 20
     - 14

The counts after are from the final run on the fixed receiver.

The latest mutant check, on the twelve runs
(``signoff run signoff/evp_chip.toml --only lock,design,bench,coverage,mutants``),
caught 29 of 30 mutants over all modules and 17 of 20 in control logic. The
check before it had left two more survivors, which new phases now catch.
Bit 4 of port A's trigger selection copy stuck at 1 fails ``trigger_writes``,
where a pulse on every unselected detector must open no window. The scale
shift copied again at the second read of an event's first word fails
``event_writes``, where SCALE_SHIFT writes are stepped by one core cycle
across that read and each event must take the value that the RTL's timing
gives it. That copy gives the whole event the later value, so a check that
accepts either value does not see it.

Survivors that stay, with the reason found by reading the RTL (none was
proved equivalent by the command):

* the MAC lane's sum_done without reset. The clock runs through reset, so
  sum_done clears one cycle later. No output was found that shows it.
* the coefficient write arbitration's read request stuck at 0. With two MAC
  lanes the engine leaves every other cycle of the coefficient memory free,
  so a commit never meets a read. A four-lane build would show it.
* bit 13 of the sequence number's increment, which needs more than 8,192
  decisions without a reset.
* the port B baseline's update_first without reset. It is read only through
  track, and track acts only together with update_valid, which is reset and
  is loaded at the same clock edge as update_first. Whenever update_valid is
  1, update_first therefore holds a value loaded at an edge outside reset.
  A SAT induction with Yosys on evp_baseline and its mutated copy, with the
  clock gates written as enable flip-flops (a scratch script, not kept in
  the repository), proved that the outputs and
  every other register stay equal and that update_first differs only while
  update_valid is 0.

Of the earlier survivors, the port B read-pointer synchronizer's reset
bypass inverted is now caught by ``test_mode``, and the MAC lane's
product_last stuck at 1 is not in this draw. The trigger's slot_ready stuck
at 1 led to the ``rearm`` run below, which now catches it.

Re-arm after a time-out
-----------------------

The ``rearm`` run places port B's 512th frame after a restart inside a port
A slot and holds a detector above the threshold, so the first window's
timestamp shows the slot in which the trigger armed again. It failed on the
RTL: after a port B time-out the window opened in slot 1108, one slot before
1109, the first slot started after the 512th commit. After an rx_b_reset it
opened in the right slot.

The receiver wrote its FIFO from a capture register, one ADC clock edge after
the pads. When the ADC clock stopped, the last sample of the frame before the
pause stayed in the capture register until the clock restarted, so that frame
was committed after the time-out and counted as one of the 512. The FIFO
words now capture the pads directly, and the frame is committed before the
time-out as the interface specification states.

.. list-table::
   :header-rows: 1

   * - case
     - expected slot
     - before the fix
     - after the fix
   * - after a port B time-out
     - 1109
     - 1108
     - 1109
   * - after rx_b_reset
     - 1727
     - 1727
     - 1727

Weak or not checked
-------------------

* A full output queue cannot be reached, since a record leaves in 112 core
  cycles and the engine needs 384. OUTPUT_QUEUE_DROPS and OVERFLOWS are only
  checked to stay 0, and the receiver's overflow branch is not reached with a
  120 MHz core and 100 MHz ADC clocks.
* Counter saturation at 65,535 is not reached in the time budget.
* A register access "in the first core cycle" after a reset is made as the
  next SPI write, about 1.3 us later.
* Port B pulses are checked with a tolerance of one frame, because the frame
  that a port A slot reads depends on the phase of the two ADC clocks. Where
  a port B frame lands within 35 ns of a port A slot, the model accepts
  either choice, and a separate check fails the run if that choice would
  change the sort decision.
