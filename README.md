# Sninara-EVP

Sninara-EVP is the spectral event processor of a flow cytometer sorter. It
takes 32 detector channels from two 100 MHz source-synchronous ADC ports,
restores each channel's baseline, lines up every laser's intercept in one
trigger window, measures each pulse, unmixes the 32 features into 24
abundances, gates and sorts the event against the drop clock, and sends an
event record to the host. The chip is built flat in IHP SG13G2: a 120 MHz core
with 11 SRAM macros in an 85-pad ring.

![routed chip](runs/routed_layout.png)

The picture shows the routed chip of variant `e17` (the repair of commit
e5943af on the clean checkout of db0280b, 3054.24 um die), drawn from its GDS
by `make pictures`:
Metal2 red, Metal3 green, Metal4 ochre, Metal5 violet, the TopMetal power grid
and the pads on top. The two delay-line SRAM stacks stand on the west and east
edges, the coefficient memory and the feature queue on the south edge and the
output queue on the north edge. `runs/congestion.png` shows the global route's
wire demand.

The sign-off command reads **SIGNOFF PASS** (29 checks) on variant `e18`,
a build from copies and not from a fresh checkout: the clean checkout of
commit db0280b up to the repair after routing, the repair of commit e5943af
(variant `e17`) and the repair's last step of commit 51b0ed4 (run records
Repair with the test clock at the trunk and fill between the rails, and Last
repair step on the routed database, in runs/). The project's own clock tree
check still misses skew at the slow corner by 0.002 ns (0.602 ns), set by one
SRAM clock pin, and stands in `signoff/pending`. No fresh checkout of the
present commit has run, so the design is not yet signed off from a clean
build.

The RTL is frozen, and the outline proposed at RTL freeze (core 2328.48 um,
die 3054.24 um) is in the flow. `make signoff` has run five times from a
fresh checkout to the sealed GDS and a full sign-off verdict in every mode
and corner. The latest, of commit db0280b (run record Clean-checkout run with
the fixed outline), reads `SIGNOFF FAIL` with 26 checks passing, among them
LVS, routing, IR drop and hold in every mode, and meets utilization (55.8%)
and the clock tree targets. It missed setup by 0.146 ns on one endpoint, the
test-mode port skew by 0.023 ns and the metal density in three windows, which
the repair and fill of the later commits close in e17 and e18.

## Targets and results

Figures are from the clean-checkout run of commit db0280b (variant `base`,
sign-off out folder `build/signoff/evp_chip-base` in that clone, "clean
checkout") unless the row names another run. "e17" is the repair of commit
e5943af on that run's pre-repair database, with the fill of commit 6030a53
and its full sign-off (out folder `build/signoff/evp_chip-e17`). "e18" is the
last repair step of commit 51b0ed4 on e17's repaired database, with its full
sign-off (out folder `build/signoff/evp_chip-e18`, SIGNOFF PASS).

| target | specification | result | run |
|---|---|---|---|
| core clock, slow corner, routed | 8.333 ns, no negative slack | met, +0.010 ns; -0.033 ns in e17 and -0.146 ns in the clean checkout, on one multiply lane register | e18 |
| recovery, functional mode | no negative slack | met | e17 and clean checkout |
| hold, functional mode | no negative slack | met at every corner, +0.036 ns (+0.056 ns in the clean checkout) | e18 and clean checkout |
| hold, shift and capture | no negative slack | met at every corner, +0.036 ns (+0.056 ns in the clean checkout) | e18 and clean checkout |
| removal, shift and capture | no negative slack | met | e17 and clean checkout |
| forwarded outputs and irq | no negative slack | met at every corner | e17 and clean checkout |
| port registers' clock spread | sign-off's clocks check | met; 1.223 ns against 1.2 ns in shift and capture in the clean checkout | e17 and e18 |
| electrical | Liberty and SDC limits | met (slew, capacitance, fanout) | e17 and clean checkout |
| clock pins' slew | 150 ps at the typical corner | met, at most 113.7 ps | e17 |
| MAC_LANES | 2 to 4, nearest 34,000 cells | 2 | testbench on the RTL |
| cell count | 34,000 planned, at most 68,000 | 64,278 synthesized (size check passes), 82,635 placed after routing | clean checkout |
| utilization | 56%, square die | 55.8% of the 2328.48 um core after routing (55.9% in e17) | clean checkout |
| clock tree skew, insertion, hold buffers | 0.6 ns, 3.5 ns, 10% | 0.593 ns, 2.966 ns, 3.14% at the slow corner; 0.347 ns, 1.412 ns at the fast corner (extracted); e17 and e18 miss skew with 0.601 ns and 0.602 ns | clean checkout |
| global route overflow | none | 0 (16.13% usage) | clean checkout |
| routing, antenna | no violation | router and sign-off routing check clean; no net over the antenna ratio | e17 and clean checkout |
| static IR drop | 3% per rail | 0.615% VDD, 0.520% VSS (0.644% and 0.540% in e17) | clean checkout |
| DRC with seal ring and fill | clean, no waiver | clean in the main, density, front-end, back-end and well decks; 1,056 Pad.fR markers where the kit's bond pad meets its I/O cell are noted and not counted; the kit's extra rule decks are not run; the clean checkout missed three density windows (Metal1 21.5% and 23.6%, Metal4 24.6%) before the fill of 6030a53 | e17 and e18 |
| LVS | clean | passes (24 of 24) | e18, e17 and clean checkout |
| DC current density | technology LEF limits | worst 0.678 of the limit (a VDD Metal1 rail), none over | clean checkout |
| scan | four balanced chains, shift through each | 2631, 2631, 2629, 2631 registers, shift passes on the routed netlist | clean checkout |
| four-state after reset | no unknown control output | passes on the clean checkout's routed netlist (1,245 samples) with the script of fa97c7e; in the clean checkout itself the script failed to compile on the size-2 divider | clean checkout, rerun from the working tree |
| crossings, equivalence, RTL match, gate simulation | pass | pass | e17 and clean checkout |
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
56% utilization, the pad list and bonding table, and five runs of
`make signoff` from a fresh checkout with a full verdict.

Open: the clock tree skew in `signoff/pending` (0.602 ns in e18), which the
last step's move of a late SRAM pin's slew buffer (commit 30f2fa6) addresses
in variant `e19`, and a fresh-checkout run of the present commit, which has
not run. The kit's extra DRC decks are left out of sign-off as at a release
(three of them were clean on the freeze run, three ran for over 55 minutes
each without finishing).

## Using the repository

The project needs these tools, installed outside it: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its built-in slang front end, Verilator 5, Icarus Verilog, KLayout
with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2`. The build folder `build/` may be a link to a folder
on a larger disk. A full `make signoff` from a fresh checkout took 2
hours 38 minutes at 12 threads (clean-checkout run of db0280b): 1 hour 28
minutes to the GDS, 33 of them in the repair after routing, 48 minutes of
sign-off (LVS the longest check) and 18 of the project's own checks.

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
