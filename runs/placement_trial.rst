Trial netlist through placement
===============================

The trial netlist was taken through synthesis, pad ring, macro placement,
scan replacement, power grid and placement (``make place``, 8 threads) and
timed at the slow corner with the functional mode's constraints as sign-off
reads them (``make report-timing``: 5% derate, 0.25 ns setup uncertainty,
placement parasitics, ideal clocks). The placement stage resizes and buffers
for slew and capacitance but does not repair timing, so the figures show the
RTL's paths as placed.

First placements
----------------

The first two placements of an early RTL snapshot missed by 10.2 ns and 7.1 ns.
The worst paths ran from the delay line's read index to the pulse lane's
trigger sum and feature dump word, through 27 to 51 cells, and from the ADC
receiver's sample index into the baseline lane, through 38 to 41 cells:

::

   slack    levels start                                          end
   -7.136   27     u_delay_b.delayed_index[2]$_DFF_PN0_/Q          u_lane_b.dump_word[14]$_SDFFCE_PN0P_/D
   -7.017   51     u_delay_a.delayed_index[2]$_DFF_PN0_/Q          u_lane_a.trigger_sum[20]$_DFFE_PN0P_/D

These were fixed in the front end's RTL, which was still being written: the
slot counter, the baseline update and the trigger compare were shortened by
pipeline stages. Placement was made timing-driven at the same time.

Trial netlist
-------------

The trial netlist at MAC_LANES = 2 then placed with a worst register path of
-0.17 ns, a carry in the MAC lane's accumulator. The receiver fix recorded
with the testbench results moved the placement enough to show the register
read at -0.47 ns, and once that was fixed the pulse lane's trigger sum came
out at -0.71 ns:

::

   u_core.u_spi_regs.answer_data[8]$_DFF_PN0_/D            7.72   8.19   -0.47 (VIOLATED)
   u_core.u_front.u_lane_b.trigger_sum[20]$_DFFE_PN0P_/D   7.71   8.42   -0.71 (VIOLATED)

The register read was a 256-way mux on the access address in one cycle,
behind a decode gate whose fanout gave it 2.4 ns of slew. It now reads in two
register stages. The pulse lane subtracted the delay line's offset of 1024
behind the delay line's read mux, before its trigger sum and width compare.
Both now take the stored value, with the offset folded into a registered
width limit and into a trigger threshold raised by 1024 for each selected
detector.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - trial netlist
     - receiver fix
     - read fix
     - lane fix
   * - worst setup slack, register paths (ns)
     - -10.18
     - -0.17
     - -0.47
     - -0.71
     - -0.18
   * - worst setup slack, all paths (ns)
     - -10.18
     - -1.47
     - -1.44
     - -1.68
     - -1.80
   * - setup TNS (ns)
     - -2265
     - -17.4
     - -19.3
     - -29.3
     - -19.2
   * - worst hold slack (ns)
     - -0.73
     - -0.73
     - -0.73
     - -0.73
     - -0.74
   * - core side (um)
     - 2213
     - 2200
     - 2201
     - 2205
     - 2206

The register paths of the last placement (utilization 57.9%) meet the target
of -0.42 ns (5% of the period). The worst is lane B's trigger sum at
-0.18 ns, and two more endpoints lie below -0.05 ns. The early sign-off run
on this database (``signoff run signoff/evp_chip.toml --early``) gave SIGNOFF
PARTIAL with lock, exceptions, constrained and sdc passing, and notes 10,299
scan inputs without a driver, because the chains are not stitched yet.

Open
----

The outputs eo_data, eo_valid and cc_code show up to -1.80 ns. With ideal clocks
the forwarded clocks clk_eo and clk_cc arrive at their ports without the
falling-edge register and the output pad that the real clocks pass (about
0.4 ns and 4.4 ns into 10 pF at the slow corner), while the data paths carry
their pad. The sign-off constraints read the clocks propagated after the
tree, so these paths can only be judged after clock tree synthesis, where
the trial tree gives them +3.78 ns and +3.30 ns. Timing with propagated
clocks on the placed database, without a tree, was tried and gives
meaningless figures (-33 ns, an unbuffered clock net with 10,000 sinks).

Hold misses of up to 0.74 ns sit at the SRAM write data pins, which need about
one delay cell each. They are for hold repair after the tree.
