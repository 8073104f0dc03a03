# Sninara-EVP

Sninara-EVP is the spectral event processor of a flow cytometer sorter. It
takes 32 detector channels from two 100 MHz source-synchronous ADC ports,
restores each channel's baseline, lines up every laser's intercept in one
trigger window, measures each pulse, unmixes the 32 features into 24
abundances, gates and sorts the event against the drop clock, and sends an
event record to the host. The chip is built flat in IHP SG13G2: a 120 MHz core
with 11 SRAM macros in an 85-pad ring.

![routed chip](runs/routed_layout.png)

The picture shows the routed chip of the clean-checkout run of commit
ecaef49 (3054.24 um die), drawn from its GDS by `make pictures`:
Metal2 red, Metal3 green, Metal4 ochre, Metal5 violet, the TopMetal power grid
and the pads on top. The two delay-line SRAM stacks stand on the west and east
edges, the coefficient memory and the feature queue on the south edge and the
output queue on the north edge. `runs/congestion.png` shows the global route's
wire demand.

The chip is signed off from a clean build: `make signoff` on a fresh
checkout of commit ecaef49, from an empty build folder, built every stage to
the sealed GDS and the sign-off command read **SIGNOFF PASS** (29 checks, every
mode and corner), and every project check passed (run record Clean-checkout
run of the present flow, in runs/). The commits after ecaef49 change only run
records and the open-items file, which is empty.

The RTL is frozen, and the outline proposed at RTL freeze (core 2328.48 um,
die 3054.24 um) is in the flow. `make signoff` has run six times from a fresh
checkout to the sealed GDS and a full verdict in every mode and corner; the
five before ecaef49 read `SIGNOFF FAIL`, and the repair, fill and clock tree
changes that closed their misses were tried first on copies of their
databases (variants e17, e18 and e19).

## Targets and results

Figures are from the clean-checkout run of commit ecaef49 (variant `base`,
sign-off out folder `build/signoff/evp_chip-base` in that clone) unless the
row names another source.

| target | specification | result | run |
|---|---|---|---|
| core clock, slow corner, routed | 8.333 ns, no negative slack | met, +0.052 ns (+0.757 ns in shift and capture) | clean checkout |
| recovery, functional mode | no negative slack | met | clean checkout |
| hold, functional mode | no negative slack | met at every corner, +0.056 ns at the fast corner | clean checkout |
| hold, shift and capture | no negative slack | met at every corner, +0.056 ns at the fast corner | clean checkout |
| removal, shift and capture | no negative slack | met | clean checkout |
| forwarded outputs and irq | no negative slack | met at every corner | clean checkout |
| port registers' clock spread | sign-off's clocks check | met (24 of 24 items) | clean checkout |
| electrical | Liberty and SDC limits | met (slew, capacitance, fanout) | clean checkout |
| clock pins' slew | 150 ps at the typical corner | met, at most 120.0 ps | clean checkout |
| MAC_LANES | 2 to 4, nearest 34,000 cells | 2 | testbench on the RTL |
| cell count | 34,000 planned, at most 68,000 | 64,278 synthesized (size check passes), 82,648 placed after routing | clean checkout |
| utilization | 56%, square die | 55.8% of the 2328.48 um core after routing | clean checkout |
| clock tree skew, insertion, hold buffers | 0.6 ns, 3.5 ns, 10% | 0.570 ns, 2.940 ns, 3.15% at the slow corner; 0.327 ns, 1.394 ns at the fast corner (extracted) | clean checkout |
| global route overflow | none | 0 (16.13% usage) | clean checkout |
| routing, antenna | no violation | router and sign-off routing check clean; no net over the antenna ratio | clean checkout |
| static IR drop | 3% per rail | 0.615% VDD, 0.520% VSS | clean checkout |
| DRC with seal ring and fill | clean, no waiver | clean in the main, density, front-end, back-end and well decks; 1,056 Pad.fR markers where the kit's bond pad meets its I/O cell are noted and not counted; the kit's extra rule decks are not run | clean checkout |
| LVS | clean | passes (24 of 24) | clean checkout |
| DC current density | technology LEF limits | worst 0.688 of the limit (a VDD Metal1 rail), none over | clean checkout |
| scan | four balanced chains, shift through each | 2631, 2631, 2629, 2631 registers, shift passes on the routed netlist | clean checkout |
| four-state after reset | no unknown control output | passes on the routed netlist (1,245 samples) | clean checkout |
| crossings, equivalence, RTL match, gate simulation | pass | pass | clean checkout |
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
56% utilization, the pad list and bonding table, and six runs of
`make signoff` from a fresh checkout with a full verdict, the latest reading
SIGNOFF PASS with every project check passing.

Open: nothing in `signoff/pending`. The thinnest margins of that run are
the slow-corner clock skew (0.570 ns of 0.6 ns), setup (+0.052 ns) and hold
(+0.056 ns). The kit's extra DRC decks are left out of sign-off as at a
release (three of them were clean on the freeze run, three ran for over 55
minutes each without finishing). A stricter antenna deck than sign-off's,
which gives a gate no credit for a driver joined only by a higher metal, finds
three nets at cumulative ratios of 200.6 to 201.9 against 200 in the final
GDS; they are not repaired (run record Clean-checkout run of the present
flow).

## Using the repository

The project needs these tools, installed outside it: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its built-in slang front end, Verilator 5, Icarus Verilog, KLayout
with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2`. The build folder `build/` may be a link to a folder
on a larger disk. A full `make signoff` from a fresh checkout took 2
hours 14 minutes at 12 threads (clean-checkout run of ecaef49): 1 hour 22
minutes to the GDS, 56 of them in detailed routing and the repair after it,
then the sign-off (LVS the longest check, 31 minutes) and the project's own
checks.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/evp_chip.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks in every mode, placement,
the early sign-off on the placed database, the floorplan and scan check with
its bad inputs, and the current density check's bad inputs.

    make signoff

builds every stage to the sealed GDS, runs `signoff run` in every mode and
corner with `--record`, then the project's own checks on the final database
(floorplan, utilization and scan chains, clock tree at both corners with
extracted parasitics, DC current density, scan shift, four-state) and their
bad inputs. The checks that the sign-off command does not make are the
project's own scripts, listed in `flow/README.md`.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top evp_chip |
| tb/, model/ | self-checking testbench, reference model, four-state and scan shift benches |
| constraints/ | SDC for the modes func, shift and capture, and the flow's own |
| flow/ | Tcl and Python for each stage and check, settings in config.mk |
| signoff/ | sign-off configuration, the specification's limits and the open items |
| doc/ | interface, plan, design review, pad list |
| runs/ | runs table, run records, pictures, sign-off record |
| tests/cases/ | bad inputs for the project's own checks |
