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
