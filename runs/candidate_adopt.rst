Clean checkout of the candidate flow (branch adopt)
===================================================

The candidate for the main flow is variant ``f5`` (run record The early
clk_half branch and the clock wire estimate (variant f5)) with the antenna
step that gives a diode to every gate over 90% of a metal layer's limit in
the router's own check (run record Antenna diodes at gates near the limit
(variant f5g)), on the branch ``adopt``. Its commit 66b9538 merges main's
records into that branch; its flow inputs are those of commit 9abdf01.

What ran
--------

A fresh clone of the repository, checked out at 66b9538, with an empty
build folder, ran ``make signoff`` at the pinned 8 threads from 16:53 UTC on
2026-12-23, beside a 6-thread trial run (``f6``) on the same machine. The
session's landing stopped it after the final stage, while the seal ring and
fill were drawn, so it has no sign-off and no stricter antenna deck.

Stage times (elapsed, from the stage logs):

.. list-table::
   :header-rows: 1

   * - stage
     - candidate
     - release 1.0
   * - synthesis
     - 1 min 24 s
     - 1 min 46 s
   * - global placement
     - 7 min 26 s
     - 8 min 16 s
   * - clock tree
     - 16 min 44 s
     - 6 min 32 s
   * - global route
     - 40 min 41 s
     - 28 min 52 s
   * - detailed route to the repair (``5_2_pre_eco.odb``)
     - 1 h 20 min
     - not split in the release's log
   * - repair after routing, both rounds and the last step
     - 2 h 0 min
     - 2 h 40 min for route and repair together

The clock tree stage is longer by the clk_half repeater search (nine chain
counts, each with a new estimate of the parasitics), and the global route
stage by its repair.

Same result as f5
-----------------

The clock tree database (``4_cts.odb``) and the routed database before the
repair (``5_2_pre_eco.odb``) of this run are byte-identical to those of
``f5``, which was built at 6 threads from commit 0bcf92b (md5
2c42cd4bb2f09ecf6b6d5365a719d0ef and fb1e601779f28a9cb31941a828c4989e). The
global route databases differ (``f5``'s was not traced further). Every
figure that the route stage printed up to the antenna step matches
``f5``'s: the detailed router's violations per iteration (22,928 to 0 in six
iterations), the repair's figures before it (setup -0.554 ns, TNS -6.0 ns,
hold -0.020 ns, 26 clock delay cells planned) and after both rounds (setup
+0.093 ns, hold +0.048 ns, no setup miss left). So the detailed router gave
the same database, and the repair the same figures, at 6 and at 8 threads on
this design; the pinned count is kept all the same.

The antenna step
----------------

.. code-block:: text

   eco: 35 gates over 90% of an antenna limit in 828569 layer figures
   eco: 35 antenna diodes at gates near the limit
   eco: antenna, 3642 nets lose their wires, 0 nets are new

The 35 gates, by pin and net name, are the ones that the step found on
``f5``'s repaired database (variant ``f5g``), among them the SCD pin of
u_delay_a.gen_entry[0].gen_word[8].buffer_value[0] on u_core.delays[133],
the gate that the stricter deck marked on ``f5``. The step's route reached
0 violations in five iterations (7,117, 689, 454, 23, 0); the router's
antenna check then found 7 nets, its repair placed 6 diodes, and after one
more route (329, 38, 20, 0 violations) the check found none. The route
stage, the antenna step included, took 4 h 4 min. ``f5g``'s trial of the step ran on ``f5``'s database read
back from disk in a run of its own, and its route went otherwise (5,420
violations at the first iteration, then 6 antenna nets); the cause was not
traced.

Not run
-------

The seal ring and fill, sign-off's extraction, the views, ``signoff run`` and the project's checks after routing, the stricter
antenna deck among them. Whether the antenna step clears the stricter deck,
and whether the repair's setup and hold margins survive the step's reroute
of 3,642 nets, are open. The build folder was kept. The antenna step's
report file (``5_2_eco_antenna_ratios.rpt``), which the step deletes after
reading it, was found again, empty, with a later time: the router's check in
the repair loop that followed appears to write to the file it was last
given; it was not traced.

A second clean checkout, of release 1.0's commit c7dbc32 with
``SIGNOFF_RUN=--release``, was started beside it to compare two builds of one
commit, and stopped in global placement after 7 minutes to give its cores to
``f6``; it gave no figure.
