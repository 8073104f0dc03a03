Testbench on the RTL
====================

The testbench was run by the sign-off command
(``signoff run signoff/evp_chip.toml --only lock,design,bench``) on the RTL
with MAC_LANES = 2. Its six runs passed in 26 s together, under the 40 s that
the gate-level and mutant runs allow for.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        12 of 12 items passed, 26 s
   figures: bench_mac_lanes=2 bench_event_interval=384 bench_sort_latency=457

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
     - 457 - 384 = 73

The sort latency is measured at the ports, from the ADC clock edge that
delivers detector 15 of the window's last port A frame to the first byte of
the record, so it also holds the receiver, the slot, the feature dump and the
record output. An earlier build with four lanes gave 192 and 265.

The event interval meets its limit exactly, with no cycle to spare, because
the engine starts the next event in the cycle after the last MAC cycle of the
previous one. The bench was also run outside the sign-off command from three
random starts and from all ones, and passed.

Weak or not checked
-------------------

* A full output queue cannot be reached, since a record leaves in 112 core
  cycles and the engine needs 384. OUTPUT_QUEUE_DROPS and OVERFLOWS are only
  checked to stay 0, and the receiver's overflow branch is not reached with a
  120 MHz core and 100 MHz ADC clocks.
* Counter saturation at 65,535 is not reached in the time budget.
* A port time-out inside an open window is tested only in the front end's
  own unit runs, which are not part of the repository. The chip-level bench
  tests a port B reset inside a window and time-outs outside one.
* A register access "in the first core cycle" after a reset is made as the
  next SPI write, about 1.3 us later.
* Port B pulses are checked with a tolerance of one frame, because the frame
  that a port A slot reads depends on the phase of the two ADC clocks. Where
  a port B frame lands within 35 ns of a port A slot, the model accepts
  either choice, and a separate check fails the run if that choice would
  change the sort decision.
