Trial synthesis and the choice of MAC_LANES
===========================================

The whole chip was synthesized flat with the flow's settings (slang front end,
ABC area script with the delay-oriented mapping, ABC buffers removed) at both
ends of the accepted range of MAC_LANES. The counts are the sign-off size
check's figures on each netlist (``signoff run --only size``), where
logic_cells leaves out buffers and tie cells.

.. list-table::
   :header-rows: 1

   * - MAC_LANES
     - logic_cells
     - synth_cells
     - registers
     - cell area (um2)
   * - 4
     - 61,272
     - 125,696
     - 10,313
     - 1,056,001
   * - 2
     - 53,150
     - 109,101
     - 10,127
     - 969,173

MAC_LANES is set to 2, which comes nearest the planned 34,000 cells. With 2
lanes an event takes 384 cycles of the engine, so the sustained rate is one
event per 384 core cycles (3.2 us) and the sort-latency limit is 108 + 384 =
492 core cycles.

Both counts lie well above the plan's estimate of 34,000. About 10,100 of the
cells are registers, and the front end alone holds about 5,000 of them (the
baselines, accumulators, frame write buffers and capture registers of both
ports). The count stays within the sign-off size bar (1.5 times the 68,000
cells that the limits set). The cell area of 0.97 mm2 is what sizes the core,
and it is close to the plan's 0.86 mm2 estimate after scan, tree and repair.

The placement of the 2-lane netlist is recorded separately.

After the RTL changes that placement called for (receiver, register read and
pulse lane), the netlist at MAC_LANES = 2 has 53,780 logic cells, 110,579
cells in all and 10,299 registers (``signoff run --only size`` on the last
synthesized netlist).
