Fixed outline and the clk_half divider at the pad
=================================================

Commit 048634e fixed the outline at the one proposed at RTL freeze (a core
of 2328.48 um square in a die of 3054.24 um, from 2212.80 um and 2938.56 um),
so that the routed cells and SRAMs come to about 56% of the core. A clean
checkout of that commit (``make signoff NUM_CORES=12``) was stopped during
global routing, because its clock tree stage put the clk_half registers far
behind the band. Three trials of the clock tree stage (variant ``c15``, on
copies of that checkout's placement, 12 threads) found the cause and the
fix, which commit db0280b carries.

Placement
---------

The floorplan and scan check on the checkout's ``3_place.odb`` passed every
item: utilization 52.1% of 5,421,819 um2 against the placed target of 52%
+-3, the pads in the planned order on each side, the 11 SRAMs in the plan's
orientations, four chains of 2631, 2631, 2629 and 2631 registers with their
heads and outputs on the planned pins. The pad list in the documents and
``runs/placed_layout.png`` are from this placement.

Cause
-----

The clock tree stage's log of the checkout, against the clean-checkout run
of commit fd00bbc on the smaller die:

.. code-block:: text

   fd00bbc   clk_half: 20 registers, tree 1.139 ns, divider and mux 0.869 ns
             clk_half registers at 2.971 ns for 2.909
   048634e   clk_half: 20 registers, tree 0.862 ns, divider and mux 1.602 ns
             u_core.u_clocks.half_phase$_DFF_PN0_/CLK on clk_core_trunk43611, arrival 0.598 for -0.184, 614 um away
             clk_half registers at 3.690 ns for 2.913
             clk_half source latency 1.062 early, 2.542 late

The tree builder had moved the clk_half mux to the centre of the clk_half
registers at (1823.5, 1610.3), while the size-1 divider stayed at (1558.1,
948.8), so the divider's output crossed 930 um of wire to the mux. The stage
already clocked the divider from the earliest tap it could, the trunk, and
the registers still came 0.78 ns late. No delay cell can bring 20 registers
that much earlier, and the repair's skew step would have found thousands of
pins early against them.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - divider and mux (ns)
     - tree below the mux (ns)
     - clk_half registers (ns, target)
   * - checkout of 048634e
     - none
     - 1.602
     - 0.862
     - 3.690 (2.913)
   * - c15, first
     - mux beside the divider before the tree builder
     - 1.602
     - 0.862
     - 3.690 (2.913)
   * - c15, second
     - mux beside the divider after the tree builder
     - 0.994
     - 1.145
     - 3.137 (2.913)
   * - c15, third
     - divider at size 2 and mux beside the clk_core pad buffer, divider's
       six data loads behind a buffer
     - 0.608
     - 1.486
     - 2.714 (2.914)

The first trial changed nothing, because the tree builder moves the mux
again (to (1821.8, 1606.5)), so the move belongs after it. In the second,
the divider's clock pin still sat 614 um up the trunk at about 1.0 ns. The
third puts the divider at the start of the trunk (clock pin at 0.616 ns),
and the strong root buffer drives the long wire to the registers. The
registers then lead the band by 0.2 ns, which the repair's skew step can
take up, where a lag cannot be. Moving the cells and then inserting a buffer
without new parasitic estimates in between stopped the stage with
``[ERROR EST-0104] inconsistent parasitics state``, so the stage estimates
after the move.

``make clock-report VARIANT=c15 CLOCK_STAGE=4_cts`` on the third trial, with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - skew (ns)
     - insertion (ns)
     - hold buffers
   * - slow
     - 0.688 (fails 0.6)
     - 3.363
     - 2.40%
   * - fast
     - 0.526
     - 1.950
     - 2.40%

At the slow corner the registers span 2.675 to 3.363 ns, the clk_half
registers 2.691 to 2.759 ns and the SRAM clock pins 2.827 to 3.130 ns. The
latest sinks are delay line B's captured word 2 registers at 3.363 ns, and
117 sinks lie under 2.80 ns. The RTL freeze run measured 0.578 ns at this
stage on the smaller die. The repair after routing puts delay cells on the
early pins; the clean checkout of db0280b shows how far that closes it.
