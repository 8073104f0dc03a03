# Sninara-EVP

Sninara-EVP is the spectral event processor of a flow cytometer sorter. It
takes 32 detector channels from two 100 MHz source-synchronous ADC ports,
restores each channel's baseline, lines up every laser's intercept in one
trigger window, measures each pulse, unmixes the 32 features into 24
abundances, gates and sorts the event against the drop clock, and sends an
event record to the host. The chip is built flat in IHP SG13G2: a 120 MHz core
with 11 SRAM macros in an 85-pad ring.

![routed chip](runs/routed_layout.png)

The picture shows the routed chip of the clean-checkout run of commit fd00bbc
(2938.56 um die), drawn from its GDS by `make pictures`:
Metal2 red, Metal3 green, Metal4 ochre, Metal5 violet, the TopMetal power grid
and the pads on top. The two delay-line SRAM stacks stand on the west and east
edges, the coefficient memory and the feature queue on the south edge and the
output queue on the north edge. `runs/congestion.png` shows the global route's
wire demand.

The design is **not signed off**. The RTL is frozen. `make signoff` has run
four times from a fresh checkout to the sealed GDS and a full sign-off
verdict in every mode and corner. The latest, of commit fd00bbc (the repair
after detailed routing in two rounds), reads `SIGNOFF FAIL` with 25 checks
passing, among them DRC with seal ring and fill, LVS, routing and IR drop,
and failed only where the open items still named the run before's misses
(run record Clean-checkout run of the two-round repair, in runs/); its own
misses were setup at -0.096 ns and 0.016 ns of test-mode hold. The repair of
the present commit, run on that checkout's pre-repair database (variant
`v13`, run record Repair with clock cells at their pins and strong drivers
left alone), meets setup (+0.101 ns), functional hold, slew, capacitance,
clock pin slew and antenna at sign-off. Its slack misses only 0.021 ns of
test-mode hold on one ADC input at the fast corner. Its first DRC and LVS
read a GDS merged with a technology file that pointed at another build
folder; the record gives the result on the GDS merged again. The project's
own checks miss the clock skew (0.750 ns against 0.6 ns) and the utilization
(62.3%, which the proposed outline resolves).

## Targets and results

Figures are from the clean-checkout run of commit fd00bbc (variant `base`,
sign-off out folder `build/signoff/evp_chip-base` in that clone, "clean
checkout of fd00bbc") unless the row names another run. "v13" is the repair
of commit 16ac378 on that run's pre-repair database, with its full sign-off
(out folder `build/signoff/evp_chip-v13`).

| target | specification | result | run |
|---|---|---|---|
| core clock, slow corner, routed | 8.333 ns, no negative slack | met, +0.101 ns; -0.096 ns (22 endpoints, a pulse lane's carry chain) in the clean checkout of fd00bbc | v13 |
| recovery, functional mode | no negative slack | met | clean checkout of fd00bbc |
| hold, functional mode | no negative slack | met at every corner | v13 and clean checkout of fd00bbc |
| hold, shift and capture | no negative slack | -0.021 ns at the fast corner, 1 endpoint: adc_b_data[0] into the ADC B reset synchronizer's scan input, behind a clock slew buffer; -0.016 ns on adc_a_data[1] in the clean checkout of fd00bbc | v13 |
| removal, shift and capture | no negative slack | met | clean checkout of fd00bbc |
| forwarded outputs and irq | no negative slack | met at every corner | clean checkout of fd00bbc |
| electrical | Liberty and SDC limits | met (slew, capacitance, fanout) | v13 and clean checkout of fd00bbc |
| clock pins' slew | 150 ps at the typical corner | met | v13 and clean checkout of fd00bbc |
| MAC_LANES | 2 to 4, nearest 34,000 cells | 2 | testbench on the RTL |
| cell count | 34,000 planned, at most 68,000 | 64,278 synthesized (size check passes), 82,356 routed at the freeze | RTL freeze |
| utilization | 56%, square die | 62.3% of the 2212.80 um core after routing (62.4% in the clean checkout of fd00bbc); 56% needs a 3054.24 um die | v13 |
| clock tree skew, insertion, hold buffers | 0.6 ns, 3.5 ns, 10% | 0.750 ns (fails), 3.186 ns, 4.42% at the slow corner; 0.480 ns, 1.548 ns at the fast corner (extracted; 0.747 ns slow in the clean checkout of fd00bbc) | v13 |
| global route overflow | none | 0 (18.76% usage) | clean checkout of fd00bbc |
| routing, antenna | no violation | router and sign-off routing check clean; no net over the antenna ratio | v13 and clean checkout of fd00bbc |
| static IR drop | 3% per rail | 0.66% VDD, 0.54% VSS (0.65% and 0.55% in the clean checkout of fd00bbc) | v13 |
| DRC with seal ring and fill | clean, no waiver | clean in the main, density, front-end, back-end and well decks (Activ 37.03%, Metal1 36.94%, Metal2 38.68%, Metal3 50.77%); 1,056 Pad.fR markers where the kit's bond pad meets its I/O cell are noted and not counted; the kit's extra rule decks are not run | clean checkout of fd00bbc |
| LVS | clean | passes (24 of 24) | clean checkout of fd00bbc |
| DC current density | technology LEF limits | worst 0.875 of the limit (a VSS Metal1 rail), none over | clean checkout of fd00bbc |
| scan | four balanced chains, shift through each | 2631, 2631, 2629, 2631 registers, shift passes on the routed netlist | clean checkout of fd00bbc |
| four-state after reset | no unknown control output | passes on the routed netlist (1,245 samples) | clean checkout of fd00bbc |
| crossings, equivalence, RTL match, gate simulation | pass | pass | clean checkout of fd00bbc |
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
router violation, the repair on the routed wires, LVS, the static IR drop and
current density, the seal ring and fill, the pad list and bonding table, and
four runs of `make signoff` from a fresh checkout with a full verdict.

Open: the misses in `signoff/pending`, each with its figure and cause, now
those of variant `v13`: 0.021 ns of test-mode hold at the fast corner on
adc_b_data[0], whose first register's clock the repair's slew buffer
delays; the clock skew at the slow corner (0.750 ns against 0.6 ns), between
the charge output's clk_half registers, which the repair's skew step leaves
early for their setup slack, and delay line A's third FIFO SRAM behind its
slew buffer; and the utilization of 62.3%, which the proposed outline
resolves. No clean checkout of the present commit has run. The kit's extra
DRC decks are left out of sign-off as at a release (three of them were clean
on the freeze run, three ran for over 55 minutes each without finishing).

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
