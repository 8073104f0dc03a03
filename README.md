# Sninara-EVP

Sninara-EVP is the spectral event processor of a flow cytometer sorter. It
takes 32 detector channels from two 100 MHz source-synchronous ADC ports,
restores each channel's baseline, lines up every laser's intercept in one
trigger window, measures each pulse, unmixes the 32 features into 24
abundances, gates and sorts the event against the drop clock, and sends an
event record to the host. The chip is built flat in IHP SG13G2: a 120 MHz core
with 11 SRAM macros in an 85-pad ring.

![routed chip](runs/routed_layout_mended.png)

The picture shows the routed chip of the present RTL (3054.24 um die), drawn
from the final GDS of the clean-checkout build of commit da42ecd by
`flow/routed_picture.py`, the script of `make pictures`, run by hand: Metal2
red, Metal3 green, Metal4 ochre, Metal5 violet, the TopMetal power grid and
the pads on top. The two delay-line SRAM stacks stand on the west and east
edges, the coefficient memory and the feature queue on the south edge and
the output queue on the north edge. `runs/congestion_mended.png` shows the
global-route wire demand, up to 126% of the usable tracks north of the
central column, drawn from the route guides of the same build by
`flow/congestion_picture.py`. `runs/routed_layout.png`
and `runs/congestion.png` are release 1.0's.

The RTL was changed after release 1.0 for the faults in design review V1 to
V4, the capture mode times scan_en (V5), and the scan enables of the three
registers that make clocks are tied low (V6). The present RTL's layout is a
whole build of commit da42ecd from a clean checkout (`make final` at the
pinned 12 threads). Its floorplan fixes a cell of its own beside every SRAM
signal input, the input's tie cell or a diode (design review L22), and its
core ring keeps its TopMetal2 rails 5.0 um apart for the kit's rule TM2.bR
(L26). Sign-off on that build at commit ec40672, which adds the floorplan
check's pin-cell verdict and the build's views to da42ecd, ended SIGNOFF
PASS with 29 checks passed, DRC (with the own deck for TM2.bR) and LVS among
them, and every project check beside it passed, the stricter antenna deck
and the clock tree report at both corners among them (run record Layout
with the SRAM pin cells). The forwarded charge
code step (`flow/eco_outputs.tcl` and `flow/eco_outputs_rerun.tcl`), which
the layout signed off at 9761bc5 needed, is outside the build; it runs at
commit 9761bc5.

Release 1.0 is commit c7dbc32, tagged v1.0, built from a fresh clone by
`make signoff SIGNOFF_RUN=--release` and signed off with the release bars
(run record Release 1.0 record). Its RTL has the faults of design review V1
to V5. Release 1.0's layout has its TopMetal2 ring rails 3.0 um apart and
breaks the kit's rule TM2.bR (5.0 um), which its sign-off did not check
(design review L26). Its report excerpts for chip integration are in
`runs/release_1_0/`. The files that only release 1.0's layout needs, the
antenna gate list and its script, are kept in `flow/release_1_0/` outside the
build; they run at commit c7dbc32, where `flow/eco.tcl` reads them.

Variant `c1` of the main flow holds the closure trials f1 to f5 written again
on main: wire estimates fitted to extraction, the ADC inputs' test-mode hold
freed in the repair after the clock tree, a re-tap step that never moves a
branch further from its target and the clk_half root wire cut into repeater
stages; its diodes at the SRAM signal inputs gave way to the main flow's
SRAM pin cells.
Variant `c2` also opens TopMetal1 to every net. Neither is adopted, and
neither was built on the mended RTL (run record Closure variants on main (c1
and c2)).

## Targets and results

The layout figures are from the sign-off run at commit ec40672 on the
clean-checkout build of da42ecd (12 threads, variant `base`, run record
Layout with the SRAM pin cells), which ended SIGNOFF PASS; sign-off's figures are in `runs/signoff.csv`. Rows marked "testbench on
the RTL" are from the present RTL and bench in that same run, which also ran
the bench, coverage and mutant checks.

| target | specification | result |
|---|---|---|
| core clock, slow corner, routed | 8.333 ns, no negative slack | met, +0.040 ns (+1.103 ns in shift and capture) |
| recovery, functional mode | no negative slack | met, +0.365 ns at the slow corner |
| hold, functional mode | no negative slack | met at every corner, +0.068 ns at the fast corner |
| hold, shift and capture | no negative slack | met at every corner, +0.068 ns at the fast corner; the capture mode leaves scan_en free, so its paths to the scan enables are timed with the tester's 0 to 10 ns |
| removal, shift and capture | no negative slack | met, +0.347 ns at the fast corner |
| forwarded outputs and irq | no negative slack | met at every corner; cc_code's output hold +0.130 ns at the slow corner |
| port registers' clock spread | sign-off's clocks check | met (24 of 24 items), capture mode 0.872 ns at the slow corner against 1.2 ns |
| electrical | Liberty and SDC limits | met (slew, capacitance, fanout) |
| clock pins' slew | 150 ps at the typical corner | met, at most 117.3 ps |
| MAC_LANES | 2 to 4, nearest 34,000 cells | 2 (testbench on the RTL) |
| cell count | 34,000 planned before synthesis, at most 68,000 | 55,487 logic cells with buffers and ties aside (sign-off's size check); 85,378 placed after routing |
| utilization | 56%, square die | 56.4% of the 2328.48 um core after routing |
| clock tree skew, insertion, hold buffers | 0.6 ns, 3.5 ns, 10% | met at both corners: skew 0.565 ns, insertion 2.903 ns and hold buffers 3.06% at the slow corner; 0.327 ns and 1.355 ns at the fast one |
| global route overflow | none | 0 (16.44% use) |
| routing, antenna | no violation | router and sign-off routing check clean; no net over the antenna ratio in sign-off's check; the stricter antenna deck passes (no marker on its 31 rules) |
| static IR drop | 3% per rail | 0.646% VDD, 0.545% VSS |
| DRC with seal ring and fill | clean, no waiver | clean in the main, density, front-end, back-end and well decks and in the own deck for the kit's rule TM2.bR (TopMetal2 space beside lines wider than 5.0 um); 1,056 Pad.fR markers where the kit's bond pad meets its I/O cell are noted and not counted; the kit's extra rule decks are not run |
| LVS | clean | passes (24 of 24) |
| DC current density | technology LEF limits | met, worst 0.831 of the limit (a VDD Metal1 rail), none over |
| scan | four balanced chains, shift through each | 2664 registers in each chain, shift passes on the routed netlist |
| four-state after reset | no unknown control output | passes on the routed netlist (1,245 samples) |
| crossings, equivalence, RTL match, gate simulation | pass | pass |
| sustained rate | event_interval x MAC_LANES at most 768 | 384 x 2 = 768 (testbench on the RTL) |
| sort latency | at most 108 + 768 / MAC_LANES cycles | 458 of 492 (testbench on the RTL) |
| coverage | 90% of lines and branches | 99.6% and 99.7% (testbench on the RTL) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (testbench on the RTL) |

Release 1.0's layout (c7dbc32) met setup by +0.052 ns and hold by +0.054 ns
and the clock tree skew target (0.569 ns), with its RTL's faults; its
figures are in the run record Release 1.0 record. The records in runs/ give
the figures and the reports they come from.

## RTL

The RTL of release 1.0 was frozen at commit 7e64227. Commit b036f67 changed
it for the faults in design review V1 to V4: a slot takes its trigger
selection at its commit, an event its feature selection at its close and its
scale shift at its first read, and the baseline forwards a pending update of
the same detector, so that frames of one or two samples keep every update and
the receiver takes one sample a cycle. Each fault has a bench run that fails
on the release's RTL (``trigger_writes``, ``event_writes``, ``short_frames``).

The outline was fixed at RTL freeze from the routed standard cells (1.427 mm2,
82,356 cells) and the SRAMs (1.595 mm2): at 56% utilization a square core
needs 2328.48 um (on the 30.24 um grid of site width and row height) and the
die 3054.24 um with the 362.88 um ring margin. That outline is in the flow
and the limits (run record RTL freeze run).

## Status

Closed: the interface specification and the plan, the full RTL with all 11
SRAMs and the mends of design review V1 to V4, the reference model and the
testbench (twelve runs, 99.6% of lines and 99.7% of branches, 29 of 30
mutants and 17 of 20 in control logic, each of V1 to V4 with a run that fails
on release 1.0's RTL), the capture-mode constraints that time scan_en with
the tester's budget (V5) and the CI check that fails them with scan_en held,
four stitched scan chains with their shift simulation, the four-state reset
simulation, the pad list with the package and bond wires and its check and
bonding diagram (`runs/bonding_diagram.png`), the integration notes
(`doc/integration.rst`), the cells per unit (`make unit-report`), release
1.0 (c7dbc32, tag v1.0), signed off with the release bars from a clean
checkout, with its record and report excerpts in `runs/release_1_0/`, and
the layout of the present RTL, a whole build of commit da42ecd from a clean
checkout, signed off (SIGNOFF PASS) at commit ec40672, its hand-off views
in `views/`; every target of the table above is met, and the open-items
file `signoff/pending` is empty.

Open:

* Two weaknesses of the repair after routing are not mended: its skew
  steps read each SRAM clock pin twice (design review L23), and its second
  round's skew step adds no cell when its own estimate puts the latest sink
  far out (L24).
* The layout's thinnest margins are functional setup (+0.040 ns) and hold
  (+0.068 ns), and the slow corner's clock skew reads 0.565 ns against
  0.6 ns.
* No release run (`SIGNOFF_RUN=--release`) has been made on the present RTL.
* The clock tree stage leaves the clk_half branch about 0.37 ns ahead of the
  clk_core registers' median in its own estimate (2.603 against 2.971 ns in
  the da42ecd build), with the divider on the earliest tap of the trunk; the
  repair after routing makes that up with delay cells on the clk_half
  registers' clock pins. Variant `c1`'s repeater stages, which balance the
  branch in the tree stage, are not in the main flow.
* The thread count is pinned at 12 (8 up to release 1.0). Three clean builds
  at 12 threads (b036f67, 4bb90b1, da4de87) gave the same clock tree database
  byte for byte, and two global route stages of da4de87's flow gave
  identical logs but databases that differ, as `c1`'s did; the clean builds
  of fa61691, 70edc7c and 46d89ea gave the same routed database before the
  repair after routing byte for byte, and that of 3f4e13e the same clock
  tree database; the build of 38d14b4, whose power grid differs only on
  TopMetal1 and TopMetal2, gave the 46d89ea build's figures at global route,
  at each point of the repair and at sign-off, and route guides from which
  the congestion picture is the same file; and `c1` gave
  identical databases from synthesis to the routed database before the
  repair at 8 and at 12 threads. Release 1.0 has not been built at 12
  threads.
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
the flow through global placement with its checks in every mode and the
capture mode's scan_en check on its bad input, placement,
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
