Clock tree structure
====================

The clock tree stage was designed again on copies of the placement of a
clean-checkout build of commit 47d2908 (8 threads), in flow variants ``t1`` to
``t11`` of a clone of that commit. Each variant ran ``make cts`` on the same
``3_place.odb``, then ``make clock-report CLOCK_STAGE=4_cts`` (placement
parasitics, slow and fast corner). The present tree is that build's own
``4_cts.odb``, ``5_1_grt.odb`` and, from its route stage, ``5_2_pre_eco.odb``
with the repair's first extraction (``5_2_eco_before.slow.spef`` and
``.fast.spef``), read by the clock report before any repair cell. Figures after
global route come from a session of their own that routes the saved
``5_1_grt.odb`` again with the flow's layer settings, writes the global-route
estimate as SPEF (``estimate_parasitics -global_routing -spef_file``) and reads
it into the clock report. Setup slack is the functional mode's at the slow
corner and hold slack at the fast corner, both with placement parasitics.

Three designs were tried, and none beat the present tree after global route,
so the flow keeps it. Design C met the skew target with less insertion at the
clock tree stage (``t11``: 0.491 ns and 3.290 ns at the slow corner), but
after global route it read 0.718 ns and 3.507 ns, against the present tree's
0.614 ns and 3.331 ns. Its closest variant after global route, ``t8``, read
0.649 ns and 3.329 ns. The designs and their figures are recorded here.

Present tree
------------

The stock tree builder makes one tree for the clock gates, clock inverters
and SRAM clock pins (320 macro sinks, clustered four to a leaf over up to
1569 um) and one for the 2675 free registers, 9 and 11 to 12 buffers deep,
and a tree of 1 to 6 buffers below each of the 304 gates. The stage then moves
161 gated and SRAM branches to taps of matching arrival. The path of the
latest sink at the clock tree stage shows where the spread comes from:

.. code-block:: text

   u_core.u_front.u_delay_b.captured[2][2]$_DFF_P_/CLK 3.363
      clkbuf_leaf_194_clk_core_in_regs     (2622 1682) out 3.362
      clkbuf_7_116_0_clk_core_in_regs      (2084 2249) out 2.765
      ...
      clkbuf_regs_0_clk_core               (1537 1557) out 1.155
      clkbuf_pad_clk_core43612             (1527  367) out 0.603
      u_pad_clk_core.u_cell                (1487  140) out 0.438

The pad buffer drives the tree roots at the core centre over 1190 um of bare
wire (0.55 ns). Near delay line B's SRAM stack the tree builder left leaves at
the end of 1000 to 1100 um wires, which put delay line B's captured words
0.45 ns behind the median of 2.88 ns. At the other end, registers that the
tree builder hung on nets above the leaves sit up to 0.2 ns early (delay line
B's captured[0][55] at 2.675 ns). The bulk of 8,300 registers lies between
2.8 and 3.0 ns.

The tails are not the same sinks at each stage. At the clock tree stage they
are delay line B's captured words, after global route delay line A's word 0
buffer (latest, 3.331 ns) and its tag index (earliest), and after extraction
lane B's entry 14 (latest, 2.918 ns) and the unmix lane 0 partial sums
(earliest, 2.290 ns). The route stage's first extraction read:

.. code-block:: text

   eco: 11 clock pins buffered and 0 of their buffers made stronger for slew
   eco: 35 clock delay cells, latest sink 2.918 ns, floor 2.348 ns, 1 early pins held by their setup slack

Each register's latency was compared between the stages (10,542 register clock
pins reached by clk_core or clk_half, slow corner). From the placement estimate to the
extraction, latencies fall by 0.334 ns on average, but the fall ranges from
0.110 to 0.698 ns (0.186 to 0.517 ns for 98% of the pins). From global route to
extraction the range is 0.200 to 0.646 ns. A tree balanced exactly on either
estimate can therefore still show up to about 0.45 to 0.59 ns of extracted
skew, and only a balance on the extracted wires, as the repair after routing
makes, can remove that part.

The SRAM views carry no clock tree path timing, so the tree builder takes
their insertion as zero and ``set_clock_latency`` on their pins is ignored.
Their address setup of -0.74 ns and hold of +0.85 ns at the slow corner point
to about 0.8 ns of internal clock delay, but the skew target counts the SRAM
clock pins at the pin, and an advance of that size would put them over the
0.6 ns target on its own. The SRAM pins were balanced at the pin in every
design.

Design A: register tree from a buffered trunk, gates placed on taps
--------------------------------------------------------------------

Variant ``t1`` kept only the free registers on the tree builder's register
tree, fed from a trunk of three buf_16 stages to the core centre, with buffers
every 400 um. The gates, inverters and SRAM clock pins waited on hold nets
during the tree, and the tree builder was given the register root and every
gated net with ``-clk_nets``. After the tree each held pin moved to the tap
whose arrival, plus the tree below it, met the register tree's median. It
failed: the deep gated trees need a tap about 1.0 ns before the register
leaves, and the register tree offers taps that early only near its root. 291
of the 318 held pins ended more than 0.1 ns late, up to 1.175 ns (the unmix
result gate, on a leaf net 267 um away).

Variant ``t2`` fed such pins through a buf_16 of their own from the best tap
anywhere, and estimated the clock wires at the Metal4 and Metal5 average with
half the resistance. The feeders chained and loaded the upper tree, and the
spread grew. Variant ``t3`` held the pins in groups of eight, fed only from
the tree and went back to the platform's estimate. It made 220 feeders, whose
long wires on the trunk and the upper levels moved the register tree's median
from 2.845 to 3.214 ns, and it stopped on a script error before the end of the
stage, so it has no figures. Design A was given up.

The platform's clock estimate was kept for the other designs. On the present
tree it gives 0.688 ns of skew at the clock tree stage against 0.628 ns
extracted. The Metal4 and Metal5 estimate of ``t2`` gives 0.926 ns on the same
tree.

Design B: stock tree, trunk repeaters, balanced leaves
------------------------------------------------------

Variants ``t4`` to ``t7`` keep the tree builder's structure and the branch
moves, and add three things after the tree:

* Two buf_16 repeaters split the trunk from the pad buffer to the tree roots
  in thirds.
* Each register leaf whose registers' mean misses the median by more than
  60 ps moves to a net above the leaves, and each register on such a net that
  misses by as much moves within 250 um, in two passes.
* The trunk and the 266 tree nets above the leaves get a rule of double width
  and spacing (0.40 um wide and 0.42 um apart on Metal2 to Metal5).

``t4`` let leaves move onto leaf nets, which made loops and left 120 registers
without a clock. ``t5`` forbade that, but moved every pin to the best tap in
reach even where that tap was worse, and put delay line B's captured word 2
0.5 ns early. ``t6`` moves a pin only where that takes 30 ps off its miss, and
``t7`` lets a leaf reach 1100 um instead of 700 um, the length of the wires
that made it late. ``t7`` moved 33 leaves and 218 registers and met the skew
target at the clock tree stage (0.502 ns), with the same delay line B words
latest, now level with the bulk.

After global route the gain was gone. ``t7``'s registers spread from 2.638 to
3.274 ns (the present tree's from 2.717 to 3.331 ns), and its clk_half
registers came 0.39 ns earlier than at the clock tree stage (2.507 ns, against
2.897 ns), ahead of every clk_core register, while the divider's clock pin
moved by 0.02 ns. The present tree's clk_half registers moved by +0.05 ns
between the same stages. The cause of that shift was not traced. The
``make route VARIANT=t7`` run, started to save time, was stopped in detailed
routing once these figures were read, so ``t7`` has no extracted figures.

Design C: short clock stages
----------------------------

Design C keeps the tree builder, its two trees and the clock tree stage's own
steps, and takes the long wires out of the tree. The reason comes from the
present tree. Along the paths of its latest and earliest sinks, the wire
delay of each stage (driver output to the next pin) was read with placement
parasitics and again with the global-route estimate of the same build:

.. list-table::
   :header-rows: 1

   * - stage
     - length (um)
     - placement (ns)
     - global route (ns)
   * - 39 stages up to 300 um (buffers, gates, pad)
     - 8 to 299
     - 0.000 to 0.043
     - 0.000 to 0.045
   * - gate tree, lowest-level net reaching across delay line A's FIFO 1, to two of its leaves
     - 446 and 517
     - 0.123 and 0.066
     - 0.267 and 0.196
   * - register tree, lowest level to a leaf of delay line B
     - 1106
     - 0.305
     - 0.126
   * - pad buffer to the tree roots
     - 1114 and 1201
     - 0.273 and 0.277
     - 0.325 and 0.330

No stage of up to 300 um changed by more than 18 ps between the two
estimates. The long stages changed by -0.18 to +0.14 ns, in both directions.
The leaf wire of 1106 um came out faster than the platform's clock wire
estimate, and the net that reaches across delay line A's stack, which the
SRAMs block on Metal1 to Metal4, came out slower. A tree built from short
stages should therefore keep at global route the balance it has at the tree
stage.

Buffers every 100 um were not used. A buf_16 stage of 200 um takes 0.13 to
0.15 ns, of which at most 0.04 ns is wire, so the repeated levels are already
cell delay. Halving the spacing would add seven or eight buf_16 stages to the
1850 um between the register tree's root and its lowest level, about 0.9 ns
of insertion, and take no error off.

The long stages of the present tree have three sources:

* the bare trunk of 1190 um from the pad buffer to the tree roots,
* the register tree's lowest level near the SRAM stacks. The tree builder
  moves branch points off the SRAMs, and the leaves in the channels of delay
  line B's stack (y = 1682 um) are driven from level-7 buffers above the
  stack (``clkbuf_7_116_0_clk_core_in_regs`` at (2084, 2249)),
* the tree of gates, inverters and SRAM pins, whose clusters of four reach
  1569 um and whose lowest nets reach 811 um.

In all, 43 nets of the clk_core tree have a load more than 400 um from their
driver.

The design is ``flow/cts_short_stages.tcl`` on the branch ``clock-tree``, which the main flow does not carry. It
runs as the clock tree stage's ``POST_CTS_TCL`` in place of
``flow/cts_post.tcl``, with the tree builder's arguments given in ``CTS_ARGS``
on the command line, and sources ``flow/cts_post.tcl`` unchanged after three
steps of its own:

#. Two buf_16 repeaters split the trunk in thirds, as in design B.
#. Every clock pin of the clk_core tree more than 300 um from its driver
   moves to the tree buffer within 300 um whose arrival best puts the sinks
   below the pin at the median of the clk_core registers, if one comes within
   0.1 ns. Pins never move into their own subtree.
#. A gated branch or SRAM pin that misses the median by more than 80 ps, and
   that the stage's own branch move (best tap within 250 um) would leave more
   than 50 ps worse, moves first to the tap that fits it best at any
   distance. The wire to that tap is measured after the move and the tap is
   chosen again with it, twice at most. The stage then finds the branch
   within 80 ps and leaves it.

From ``t9`` on, the tree builder also runs with ``-no_obstruction_aware``, so
that its branch points stay where its clustering puts them. Detailed
placement at the end of the stage moves the buffers that land on an SRAM to
the nearest free rows, at most 111 um in ``t9``. The SRAM clock pins are sinks
at the pin throughout, as in the other designs. The script on the branch
is ``t11``'s. ``t8`` and ``t9`` ran its first two steps, and ``t10`` ran
another third step, described below. Variants ``t8`` to ``t11`` ran on three
cores.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - step 2, pins moved / kept
     - skew / insertion, slow, tree stage (ns)
   * - ``t8``
     - steps 1 and 2 on the stock tree builder
     - 67 / 65
     - 0.753 / 3.402
   * - ``t9``
     - ``-no_obstruction_aware``
     - 39 / 27
     - 1.101 / 3.879
   * - ``t10``
     - every branch missing by more than 80 ps balanced before the stage
     - 39 / 27
     - 1.146 / 3.925
   * - ``t11``
     - step 3 in place of ``t10``'s balance
     - 39 / 27
     - 0.491 / 3.290

In ``t8`` the channel leaves of delay line B had no tree buffer within
300 um, because the tree builder had put their whole subtree above the stack.
They stayed on their 930 to 1106 um wires, and delay line B's captured words
stayed latest (3.402 ns). With the branch points left in place (``t9``) those
leaves got drivers beside their channels, and the nets with a load beyond
400 um fell from 43 to 18, the longest now in the gate tree (1299 um). The
stage's branch move then took the event queue's read gate from 0.276 ns late
to 0.836 ns late (a tap at 3.010 ns for 2.174 ns, 124 um away), because no
early tap was left within 250 um below the north SRAM, and its 65 registers
came at 3.879 ns. The rest of the band ran from 2.778 to 3.272 ns.

``t10`` balanced every branch that missed by more than 80 ps, at any
distance where no tap within 300 um fitted. It moved 181 gates, most of them
onto taps 300 to 930 um away, which is the opposite of the design, and it
chose the read gate's far tap without the 0.2 ns of wire to it, so the stage
moved the gate again. The first run of ``t10`` moved some branches twice
through a script error. It was stopped in the clock tree stage and run
again, and its figures are from the second run.

Step 3 in ``t11`` moved only the read gate, in three tries, to a tap 1010 um
away that put it 39 ps early, and the stage left it there. This is the one
long wire that design C adds on purpose:

.. code-block:: text

   protected +0.277: u_core.u_event_out.u_read_gate.u_cell/CLK on clknet_4_15_0_clk_core_in, 767 um, pin at 2.331 for 2.179 (stage would give 3.015)
   protected +0.277: u_core.u_event_out.u_read_gate.u_cell/CLK on clknet_3_7_1_clk_core_in, 768 um, pin at 2.111 for 2.179 (stage would give 3.015)
   protected +0.277: u_core.u_event_out.u_read_gate.u_cell/CLK on clknet_3_6_1_clk_core_in, 1010 um, pin at 2.140 for 2.179 (stage would give 3.015)

At the tree stage ``t11`` meets the skew target at both corners (0.491 ns
slow, 0.312 ns fast) with less insertion than the present tree (3.290 ns
against 3.363 ns). Its earliest sinks are baseline A's level 1 and SPI
register 114 (2.800 ns), and its latest the event queue's write registers
(3.290 ns).

After global route design C lost its gain. ``t11``'s sinks spread from 2.788
to 3.507 ns at the slow corner (0.718 ns, against the present tree's
0.614 ns), and its insertion of 3.507 ns is above the present tree's 3.331 ns.
At the fast corner it reads 0.441 ns and 1.761 ns, against 0.427 ns and
1.856 ns. The median branch moved by +0.04 ns between the stages, but baseline
A's level gates above delay line A's stack moved by +0.28 to +0.29 ns and came
latest, and word gates of both delay lines moved by +0.19 to +0.26 ns. The
clk_half registers moved by +0.06 to +0.08 ns, so design C, which has design
B's trunk repeaters, does not repeat ``t7``'s shift of clk_half. The baseline
gates' path climbs delay line A's stack in stages of 242 and 284 um, each of
which crosses one of its SRAMs. A vertical wire has to go round the 784 um
macro, and the placement estimate does not see the detour. The same paths in
``t9`` read:

.. list-table::
   :header-rows: 1

   * - stage (``t9``)
     - length (um)
     - placement (ns)
     - global route (ns)
   * - ``clkbuf_3_0_1_clk_core_in`` to ``clkbuf_4_0_0_clk_core_in``, across delay line A's FIFO 1
     - 252
     - 0.021
     - 0.071
   * - ``clkbuf_4_0_0_clk_core_in`` to a leaf along the channel, on a net with a load 474 um away
     - 161
     - 0.039
     - 0.356
   * - ``clkbuf_3_2_0_clk_core_in_regs`` to ``clkbuf_4_5_0_clk_core_in_regs``, across FIFO 2
     - 242
     - 0.031
     - 0.087
   * - ``clkbuf_4_5_0_clk_core_in_regs`` to ``clkbuf_4_5_1_clk_core_in_regs``, across FIFO 3
     - 284
     - 0.026
     - 0.145

With the tree builder's obstruction handling off, its branch points sit in the
channels of the stacks, and the stages between them cross the SRAMs. The long
wires that design C took out came back as detours. In ``t9`` delay line A's
word gates came 0.6 ns later after global route than at the tree stage, and its
sinks spread from 2.804 to 3.945 ns. Length between pins is therefore the wrong
measure of a short stage beside the SRAM stacks. A stage must also stay within
one channel or beside a stack, which needs a tree whose branches enter each
channel of a stack from its sides. That was not tried, because design C had
used its four variants.

``t8``, the first two steps on the stock tree builder, came closest. After
global route it read 0.649 ns and 3.329 ns at the slow corner, and 0.437 ns
and 1.767 ns at the fast corner. Its bulk was narrower than the present
tree's, with 9,424 of the 10,165 sinks between 2.8 and 3.1 ns against 8,430,
but its extremes were not: baseline A's update_step[13] (2.680 ns) and
receiver A's write synchronizer (3.329 ns). Its skew is 35 ps above the
present tree's, with the same insertion. The early register shows a weakness
of step 2, which reads the tree buffers' arrivals once per pass. It moved the
register onto ``clkbuf_7_41_0_clk_core_in_regs`` after it had moved that
buffer itself onto an earlier tap with a shorter wire, so the register landed
about 0.2 ns early instead of on the median.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - present
     - t1
     - t2
     - t4
     - t5
     - t6
     - t7
     - t8
     - t9
     - t10
     - t11
   * - skew / insertion, slow, clock tree stage (ns)
     - 0.688 / 3.363
     - 2.085 / 3.982
     - 2.321 / 4.216
     - 0.661 / 3.327 (120 registers unclocked)
     - 0.863 / 3.245
     - 0.629 / 3.373
     - 0.502 / 3.246
     - 0.753 / 3.402
     - 1.101 / 3.879 (65 registers behind one gate)
     - 1.146 / 3.925
     - 0.491 / 3.290
   * - skew / insertion, fast, clock tree stage (ns)
     - 0.526 / 1.950
     - 1.267 / 2.147
     - 1.501 / 2.521
     - 0.486 / 1.831
     - 0.550 / 1.757
     - 0.525 / 1.874
     - 0.408 / 1.758
     - 0.537 / 1.886
     - 0.579 / 1.927
     - 0.624 / 1.961
     - 0.312 / 1.660
   * - skew / insertion, slow, global route (ns)
     - 0.614 / 3.331
     -
     -
     -
     -
     -
     - 0.767 / 3.274
     - 0.649 / 3.329
     - 1.141 / 3.945
     -
     - 0.718 / 3.507
   * - skew / insertion, fast, global route (ns)
     - 0.427 / 1.856
     -
     -
     -
     -
     -
     - 0.461 / 1.645
     - 0.437 / 1.767
     - 0.742 / 2.070
     -
     - 0.441 / 1.761
   * - skew / insertion, slow, extracted before the repair (ns)
     - 0.628 / 2.918
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - skew / insertion, fast, extracted before the repair (ns)
     - 0.301 / 1.337
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - clock buffers (um2)
     - 3,022 (136,998)
     - 2,614 (118,491)
     - 2,675 (121,258)
     -
     -
     - 3,024 (137,089)
     - 3,024 (137,089)
     - 3,024 (137,089)
     - 3,024 (137,089)
     - 3,024 (137,089)
     - 3,024 (137,089)
   * - hold buffers, clock tree stage / global route
     - 2.40% / 2.66%
     - 2.68%
     - 1.68%
     -
     - 2.40%
     - 2.37%
     - 2.37% / 2.61%
     - 2.37% / 2.43%
     - 2.33% / 3.24%
     - 2.42%
     - 2.35% / 2.90%
   * - setup WNS, slow (ns)
     - -0.705
     - -0.772
     - -0.741
     -
     -
     - -0.716
     - -0.716
     - -0.706
     - -0.732
     - -0.731
     - -0.732
   * - hold WNS, fast (ns)
     - +0.050
     - -0.238
     - -0.784
     -
     -
     - +0.050
     - +0.050
     - +0.050
     - +0.051
     - +0.051
     - +0.050

Clock buffers count every buffer and inverter that drives a clock net (all
buf_16 but two clock inverters). Blank cells were not measured. The present
tree's extracted skew in this build (0.628 ns) is below the 0.70 ns recorded for
earlier runs. The aim of 0.45 ns of extracted skew before the
repair was not reached by any design, and none had its insertion extracted.

Not checked
-----------

* Detailed routing and extraction of any new design, so the effect of the
  double-width rule on the extracted wires is unknown.
* Design B with balancing on global-route parasitics inside the clock tree
  stage was not tried. The spread of the change from global route to
  extraction (0.200 to 0.646 ns) suggests it would not reach 0.45 ns either.
* The shift of ``t7``'s clk_half registers after global route.
* No design C variant was detail-routed or extracted, and ``t10`` was not
  taken through global route.
* A tree whose stages never cross an SRAM, with branches entering each
  channel of the delay line stacks from the side, was not tried.
* Step 2 with the tree buffers' arrivals read again after each move, which
  ``t8``'s early register calls for, was not tried.
* The shift and capture modes were not timed on any variant.
