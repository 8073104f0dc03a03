Antenna diodes at gates near the limit (variant f5g)
====================================================

Release 1.0 gives antenna diodes to the gates of a list,
``flow/antenna_gates.tsv``, which names the three nets that the stricter
antenna deck (``make antenna-strict``) marked on the final GDS of the clean
checkout of 47d2908. The names are those that the flow gave its own buffers
(``net34174``, ``place34152``, ``hold46808``), so the list holds only for a
flow that routes exactly as that one did. Variant ``f5``'s final GDS (record
The early clk_half branch and the clock wire estimate, section Sign-off of
f5) has one marked gate that the list does not name, and none of the listed
nets. This record replaces the list by a step that finds the gates in each
run.

The router's figures against the deck's
---------------------------------------

``check_antennas -net NAME -verbose`` on the final database of each run,
against the deck's largest cumulative ratio at the same gate (limit 200 on
every metal layer):

.. list-table::
   :header-rows: 1

   * - run
     - gate
     - router (layer)
     - stricter deck
   * - 47d2908
     - u_queue_ram A_DIN[18] on net34174
     - 191.71 (Metal4)
     - 201.9
   * - 47d2908
     - place34152/A on _089437_
     - 199.90 (Metal4)
     - 200.6
   * - 47d2908
     - hold46808/A on net33646
     - 196.70 (Metal4)
     - 200.6
   * - f5
     - u_delay_a buffer_value[0] SCD on u_core.delays[133]
     - 198.05 (Metal2)
     - 200.5 (Metal1 2.4, Metal2 198.1)

The router reads each of them under the limit, up to 5.1% under the deck
(the SRAM pin), and by 0.3 to 2.0% on the standard cells. On ``f5``'s final
database, over every gate pin and metal layer of ``check_antennas -verbose``
(113 s, 828,569 layer figures), the gates over a share of their limit are:

.. list-table::
   :header-rows: 1

   * - share of the limit
     - gates
   * - over 85%
     - 64
   * - over 90%
     - 35
   * - over 95%
     - 12
   * - over 100%
     - 0

``repair_antennas -ratio_margin 10`` on a routed database read without its
global routes found nothing (GRT-0012, 0 violations) on both runs, so the
router's own repair command does not serve here.

Change
------

Branch ``adopt`` (commit 9abdf01, on top of the branch ``closure``): the last
step of the repair after routing (``flow/antenna_gates.tcl``, sourced at the
end of ``flow/eco.tcl``) reads ``check_antennas -verbose`` and gives a diode
(``sg13g2_antennanp``) beside every gate whose partial or cumulative ratio on
a metal layer is over 90% of that layer's limit, then routes those nets again
as a round of its own. A report that parses to no figure stops the run. The
list file and its step are gone.

Trial
-----

Variant ``f5g`` is a copy of ``f5``'s routed and repaired ``5_2_route.odb``
with that step run alone on it (8 threads), then the final stage and the
stricter deck. The step found 35 gates over 90%, the gate that the deck
marked on ``f5`` among them, and placed 35 diodes. A first attempt stopped
with FLW-0082 on ``u_core.u_spi_regs.group_value\[125\]$_DFF_PN0_/D``: the
report's pin names keep the database's escapes, which reading the line as a
Tcl list took out. The step now reads the name with a pattern, and the second
attempt placed all 35.

The step's route takes the wires off every net on an SRAM or pad as well as
the 35 (3,775 nets), as each round of the repair does, and the router's check
then found 6 nets over the limit, then 1, which the round's loop repaired with
its 20% margin; ``f5``'s own second round went 49, 7, 1, 0 the same way. Each
pass of that loop is a detailed route of about ten minutes at 8 threads, so
the step as a round of its own adds two to four of them to the flow.

Not run
-------

The trial's final stage and the stricter deck on its GDS had not started when
the session's runs stopped, so whether the 35 diodes clear the deck is not
known. The trial runs the step on ``f5``'s repaired database, not inside a
whole route stage, and has no sign-off run. Timing after the 35 diodes was not
read. Placing the diodes before the second round's route instead, as the list
was, would save the extra passes but would judge the gates on the first
round's wires; that was not tried.
