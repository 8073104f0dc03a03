Last repair step on the routed database
=======================================

Variant ``e18`` ran the repair's last step of commit 51b0ed4 alone
(``make eco-last-rerun VARIANT=e18 NUM_CORES=8``, 06:11 to 06:24) on copies of
variant ``e17``'s stages and its repaired ``5_2_route.odb``, then
``make signoff VARIANT=e18 NUM_CORES=12`` from 06:32 (out folder
``build/signoff/evp_chip-e18``), with an empty open-items file. The step
extracts the routed database, and a register whose data pin still misses
setup gets a delay cell on its clock pin, where its hold, launched setup and
the latest sink allow; the changed nets are routed again.

.. code-block:: text

   eco: timing after the repair
   worst slack max -0.033
   worst slack min 0.032
   eco: 1 setup misses left
   eco: u_core.u_unmix.gen_lane[1].u_lane.partial[0][6]$_DFF_P_/D setup -0.033 ns, clock delayed from 2.619 ns
   eco: 1 registers' clocks delayed for setup, 0 refused
   eco: timing last the repair
   worst slack max 0.010
   worst slack min 0.036

The detailed router reported 848 violations after its first pass over the
changed nets and none after the fourth, and no net is over the antenna ratio.
In a clean build the step runs at the end of the repair stage, after the
second round.

Sign-off
--------

.. code-block:: text

   PASS  slack        63 of 63 items passed, 375 s
   PASS  clocks       24 of 24 items passed, 472 s
   PASS  drc          3 of 3 items passed, 1838 s
   PASS  lvs          24 of 24 items passed, 2318 s
   SIGNOFF PASS evp_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every sign-off check passes: setup +0.010 ns at the slow corner, hold
+0.036 ns at the fast corner in every mode, DRC on every deck that sign-off
runs, LVS, IR drop 0.644% on VDD and 0.540% on VSS, clock pin slew at most
113.7 ps at the typical corner, utilization 55.93%, 82,989 placed cells of
1,437,614 um2. This is a variant built from copies, not a clean checkout: its
stages up to the repair come from the clean checkout of db0280b, its repair
from e17 (commit e5943af) and this step from commit 51b0ed4.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan
     - pass, utilization 55.9%
   * - clock tree, slow corner
     - fails, skew 0.602 ns against 0.6 ns; insertion 3.027 ns
   * - clock tree, fast corner
     - pass, skew 0.355 ns, insertion 1.455 ns

The skew has the cause described in the record of e17: delay line B's second
FIFO SRAM clock pin, now at 3.027 ns, behind its slew buffer. Commit 30f2fa6
adds the move of that buffer up one tree level to the same last step; it runs
as variant ``e19`` on a copy of this database (6 threads), whose repair view
reads setup +0.010 ns and hold +0.031 ns after routing the moved net.

The other own checks of e18 pass: DC current density, the scan shift through
all four chains and the four-state simulation on the routed netlist, and
every bad input fails as it must.

Variant e19: the late SRAM pin's slew buffer moved
--------------------------------------------------

Variant ``e19`` ran the last step of commit 30f2fa6 alone
(``make eco-last-rerun VARIANT=e19 NUM_CORES=6``, 06:54 to 07:15) on a copy
of e18's routed database, then ``make signoff VARIANT=e19 NUM_CORES=12``
(07:20 to 08:20, out folder ``build/signoff/evp_chip-e19``). The step found
no setup miss left and moved one SRAM pin's slew buffer:

.. code-block:: text

   eco: u_core.u_front.u_delay_b.gen_fifo[1]...A_CLK at 3.027 ns, earliest sink 2.425 ns: its slew buffer moved to clknet_7_90_0_clk_core_in_regs

The repair's view after routing the moved net read setup +0.010 ns and
hold +0.031 ns.

The sign-off read ``SIGNOFF PASS`` with 29 checks passing, and
``make signoff`` ended with status 0: every project check passed as well,
and every bad input failed as it must. The sign-off record
(``runs/signoff.csv``) is that of e19.

.. list-table::
   :header-rows: 1

   * - figure
     - e19
   * - setup, slow corner
     - +0.0097 ns
   * - hold, every mode
     - +0.031 ns
   * - IR drop
     - 0.644%
   * - clock pin slew, typical corner
     - 113.7 ps
   * - cells, standard cell area
     - 82,990, 1,437,620 um2 (utilization 55.93%)
   * - clock tree, slow corner (own)
     - skew 0.483 ns, insertion 2.900 ns
   * - clock tree, fast corner (own)
     - skew 0.253 ns, insertion 1.347 ns
   * - hold buffers' share of cell area (own)
     - 3.49%

Like e18, e19 is built from copies: the clean checkout of db0280b up to the
repair, e17's repair (commit e5943af), e18's last step (commit 51b0ed4) and
this step (commit 30f2fa6). The build folder holding its databases and logs
was lost with the machine after the run; the figures above are those read
from its logs and reports before then, and its sign-off record is the one
committed.
