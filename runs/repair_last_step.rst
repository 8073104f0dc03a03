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
