# Sninara-EVP

Sninara-EVP is the spectral event processor of a flow cytometer sorter. It
takes 32 detector channels from two 100 MHz source-synchronous ADC ports,
restores each channel's baseline, lines up every laser's intercept in one
trigger window, measures each pulse, unmixes the 32 features into 24
abundances, gates and sorts the event against the drop clock, and sends an
event record to the host. The chip is built flat in IHP SG13G2: a 120 MHz core
with 11 SRAM macros in an 85-pad ring.

![routed chip](runs/routed_layout.png)

The picture shows the routed chip of release 1.0, the clean-checkout build
of commit c7dbc32 (3054.24 um die), drawn from its final GDS by
`flow/routed_picture.py`, the script of `make pictures`:
Metal2 red, Metal3 green, Metal4 ochre, Metal5 violet, the TopMetal power grid
and the pads on top. The two delay-line SRAM stacks stand on the west and east
edges, the coefficient memory and the feature queue on the south edge and the
output queue on the north edge. `runs/congestion.png` shows the global route's
wire demand.

Release 1.0 is commit c7dbc32, tagged v1.0. It was built from a fresh clone
with an empty build folder by `make signoff SIGNOFF_RUN=--release` at the
pinned 8 threads, from 04:35 to 10:00 UTC on 2026-12-23 (run record Release 1.0
record). Every stage reached the sealed GDS, every project check passed, the
stricter antenna deck among them, and `signoff run signoff/evp_chip.toml
--release` read **SIGNOFF PASS** with nothing open, its record check against
`runs/signoff.csv` and its rebuilt check of the views in `views/` included.
The hand-off views are built by `make views` into `build/views` (their sizes
and checksums are in the release record), the report excerpts for chip
integration are in `runs/release_1_0/`, and the integration notes are
`doc/integration.rst`. An earlier candidate, commit ebf6c26, failed only the
rebuilt check, on the order of the Liberty timing groups, which the model
script now sorts (run record Release 1.0 candidate record). The release's
final database is byte for byte the candidate's, whose flow inputs are the
same.

The RTL is frozen, and the outline fixed at RTL freeze (core 2328.48 um, die
3054.24 um) is in the flow and in the limits. The routed result before the
repair after routing misses setup by 2.61 ns and hold by 2.18 ns, and the
repair changes about 1% of the cells to close it. The causes found are the
ADC inputs' test-mode hold, which the flow's crossing bound kept the repair
after the clock tree from fixing, detours of the delay lines' word select
round the SRAM stacks, and wire estimates with half the Metal5 capacitance
and no corner scaling (run record Causes of the routed timing gap). Trial
variants f1 to f6 fixed each and were built and measured on branches that
are not in this repository's history, so their code could not be checked out
again (design review L16); their records keep their figures. Their changes
are now written again on main as variant `c1` of the main flow, which
`base`, the signed-off flow, does not take (run record Closure variants on
main (c1 and c2)): wire estimates fitted to extraction, the ADC inputs'
test-mode hold freed in the repair after the clock tree, a re-tap step that
never moves a branch further from its target, the clk_half root wire cut
into repeater stages, diodes at the SRAM signal inputs, new repair cells
legalized before each setup repair (design review L15), and a diode at every
gate over 90% of an antenna limit in the router's check at the end of the
repair. Routed, `c1` reads -0.376 ns of setup (TNS -1.6 ns) and -0.022 ns of
hold before the repair, against -2.61 ns and -2.18 ns in the main flow and
-0.554 ns and -0.020 ns in f5's record, and its extracted tree spreads
0.592 ns with 2.861 ns of insertion before any repair cell (0.628 ns and
2.918 ns in the main flow). Variant `c2` opens TopMetal1, which lies above
the SRAMs, to every net: on `c1`'s tree its global-route parasitics read
0.607 ns of spread against 1.026 ns, and the sign-off view at global route
-0.054 ns of setup against -0.236 ns; it has no routed result yet. Neither
variant is adopted: neither has had a clean-checkout run that passes.

## Targets and results

Figures are from release 1.0, the clean checkout of commit c7dbc32 at 8
threads (variant `base`, sign-off out folder `build/signoff/evp_chip-base` in
that clone, run record Release 1.0 record), unless the row names another
source.

| target | specification | result | run |
|---|---|---|---|
| core clock, slow corner, routed | 8.333 ns, no negative slack | met, +0.052 ns (+0.736 ns in shift and capture) | release |
| recovery, functional mode | no negative slack | met | release |
| hold, functional mode | no negative slack | met at every corner, +0.054 ns at the fast corner | release |
| hold, shift and capture | no negative slack | met at every corner, +0.054 ns at the fast corner | release |
| removal, shift and capture | no negative slack | met | release |
| forwarded outputs and irq | no negative slack | met at every corner | release |
| port registers' clock spread | sign-off's clocks check | met (24 of 24 items) | release |
| electrical | Liberty and SDC limits | met (slew, capacitance, fanout) | release |
| clock pins' slew | 150 ps at the typical corner | met, at most 120.0 ps | release |
| MAC_LANES | 2 to 4, nearest 34,000 cells | 2 | testbench on the RTL |
| cell count | 34,000 planned before synthesis, at most 68,000 | 64,278 synthesized flat, 10,349 of them tie cells (68,777 with the hierarchy kept, plan section Cells per unit); 82,649 placed after routing | `make unit-report`, release |
| utilization | 56%, square die | 55.8% of the 2328.48 um core after routing | release |
| clock tree skew, insertion, hold buffers | 0.6 ns, 3.5 ns, 10% | 0.569 ns, 2.939 ns, 3.15% at the slow corner; 0.323 ns, 1.389 ns at the fast corner (extracted); 0.628 ns at the slow corner before the repair's skew cells | release |
| global route overflow | none | 0 (16.13% usage) | release |
| routing, antenna | no violation | router and sign-off routing check clean; no net over the antenna ratio; the stricter antenna deck finds no marker on its 31 rules, with diodes at the six gates it found on 47d2908 | release |
| static IR drop | 3% per rail | 0.615% VDD, 0.520% VSS | release |
| DRC with seal ring and fill | clean, no waiver | clean in the main, density, front-end, back-end and well decks; 1,056 Pad.fR markers where the kit's bond pad meets its I/O cell are noted and not counted; the kit's extra rule decks are not run | release |
| LVS | clean | passes (24 of 24) | release |
| DC current density | technology LEF limits | worst 0.688 of the limit (a VDD Metal1 rail), none over | release |
| scan | four balanced chains, shift through each | 2631, 2631, 2629, 2631 registers, shift passes on the routed netlist | release |
| four-state after reset | no unknown control output | passes on the routed netlist (1,245 samples) | release |
| crossings, equivalence, RTL match, gate simulation | pass | pass | release |
| sustained rate | event_interval x MAC_LANES at most 768 | 384 x 2 = 768 | testbench on the RTL |
| sort latency | at most 108 + 768 / MAC_LANES cycles | 458 of 492 | testbench on the RTL |
| coverage | 90% of lines and branches | 99.6% and 99.7% | testbench on the RTL |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | testbench on the RTL |

The records in runs/ give the figures and the reports they come from.

## RTL freeze

The RTL was frozen at commit 7e64227 and has not changed since. The last
changes, each called for by the first full pass, registered the baseline's
level read, the delay line's input
and its selected word (setup misses of up to 4 ns across the SRAM stacks),
moved irq to the half-rate clock (0.24 ns short after the clock tree) and took
the clock divider's reset from its synchronizer in test mode too (port skew in
the test modes). The routed standard cells take 1.427 mm2
(82,356 cells) and the SRAMs 1.595 mm2, 61.8% of the present core. At 56%
utilization a square core needs 2328.48 um (on the 30.24 um grid of site
width and row height) and the die 3054.24 um with the 362.88 um ring margin.
That is the outline proposed for the limits, and the flow has used it since
commit 048634e (55.8% utilization after routing in the clean checkout of
db0280b). The misses that remained called
for repair on the routed database, not RTL (run record RTL freeze run).

## Status

Closed: the interface specification and the plan, the full RTL with all 11
SRAMs, the reference model and the testbench (nine runs, 99.6% of lines and
99.7% of branches, 29 of 30 mutants and 18 of 20 in control logic), four
stitched scan chains with their shift simulation, the four-state reset
simulation, the clock tree with its own report, detailed routing with no
router violation, the repair on the routed wires, test-mode hold, LVS, the
static IR drop and current density, the seal ring and fill, the outline at
56% utilization, the pad list with the package and bond wires and its check
and bonding diagram (`runs/bonding_diagram.png`), the antenna diodes at the
gates that the stricter antenna deck found, the hand-off views
(`make views`; the small ones in `views/`, compared by sign-off's rebuilt
check) with their read-back, the integration notes (`doc/integration.rst`),
the cells per unit (`make unit-report`), clean-checkout runs of
`make signoff` reading SIGNOFF PASS with every project check of their commit
passing, and release 1.0 (c7dbc32, tag v1.0), signed off with the release
bars from a clean checkout, with its record and report excerpts in
`runs/release_1_0/`.

The open-items file of the sign-off is empty. Open:

* The routed result before the repair still misses setup by 2.61 ns and hold
  by 2.18 ns in the main flow, and the repair changes about 1% of the cells.
  Variant `c1` on main brings that to -0.376 ns and -0.022 ns, with an
  extracted tree of 0.592 ns before the repair (run record Closure variants
  on main (c1 and c2)). Its repair changed 0.65% of the instances and ended
  at +0.021 ns of setup and +0.067 ns of hold in the flow's extraction, with
  0.594 ns of skew (routed picture `runs/routed_layout_c1.png`); it was
  stopped at landing in the seal ring and fill after its final stage, so it has
  no sign-off, no stricter antenna deck and no clean-checkout run. `c2`
  (TopMetal1 open to every net) was judged at global route only.
* The thinnest margins are the slow-corner clock skew (0.569 ns of 0.6 ns),
  setup (+0.052 ns) and hold (+0.054 ns). Three designs of the clock tree did
  not beat the present one at global route (run record Clock tree
  structure), and no design reached 0.45 ns of extracted skew before the
  repair.
* The thread count is pinned at 12 (8 up to release 1.0): `c1` gave the same
  databases, byte for byte, from synthesis to the routed database before
  the repair at 8 and at 12 threads, as f5 did at 6 and 8. The clean
  checkouts of ebf6c26 and of the release, c7dbc32, whose flow inputs are
  the same, gave byte-identical final databases and netlists, and the
  release's record check passed against `runs/signoff.csv`. No second clean
  checkout of one and the same commit has been compared through sign-off,
  and release 1.0 has not been built at 12 threads.
* The kit's extra DRC decks are left out of sign-off as at a release (three
  of them were clean on the freeze run, three ran for over 55 minutes each
  without finishing). The package's lead sizes and bond-wire limits in the
  pad list are assumptions until the assembly house's drawing is at hand.

## Using the repository

The project needs these tools, installed outside it: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its built-in slang front end, Verilator 5, Icarus Verilog, KLayout
with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2`. The build folder `build/` may be a link to a folder
on a larger disk. A full `make signoff` from a fresh checkout took 2
hours 14 minutes at 12 threads on an otherwise idle machine (clean-checkout
run of ecaef49), and 5 hours 17 minutes at 8 threads with every
project check, the stricter antenna deck beside sign-off among them, on a
machine shared with trial runs (release 1.0 candidate, ebf6c26), and
5 hours 25 minutes for release 1.0 (c7dbc32) beside a 6-thread trial run.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/evp_chip.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks in every mode, placement,
the early sign-off on the placed database, the floorplan and scan check with
its bad inputs, the current density check's bad inputs, and those of the
release record and report steps.

    make signoff

builds every stage to the sealed GDS, runs sign-off's extraction alone, builds
the hand-off views from it (`make views`, into `build/views`), and runs
`signoff run` in every mode and corner with `--record`. The project's own
checks that read only the final database or GDS (floorplan, utilization and
scan chains, scan shift, four-state, the bond wires and the stricter antenna
deck) run beside it with their bad inputs and the clock report's, and the
clock tree report at both corners with extracted parasitics, the DC current
density and the views' read-back run after it with their bad inputs. `make signoff SIGNOFF_RUN=--release` runs sign-off with
the release bars instead, holding the figures to the committed
`runs/signoff.csv`, and `make release-record` writes the run record of such a
run. The Makefile pins the thread count at 12, so that every run
repeats at one count. The checks that the sign-off command does not make are the
project's own scripts, listed in `flow/README.md`.

| folder | contents |
|---|---|
| views/ | the small hand-off views (abstract LEF, Liberty at three corners, SDC of each mode), written by `make views` and `make views-update` |
| rtl/ | SystemVerilog, one module per file, top evp_chip |
| tb/, model/ | self-checking testbench, reference model, four-state and scan shift benches |
| constraints/ | SDC for the modes func, shift and capture, and the flow's own |
| flow/ | Tcl and Python for each stage and check, settings in config.mk |
| signoff/ | sign-off configuration, the specification's limits and the open items |
| doc/ | interface, plan, design review, pad list with the package and bond wires, integration notes |
| runs/ | runs table, run records, pictures, sign-off record |
| tests/cases/ | bad inputs for the project's own checks and their generators |
