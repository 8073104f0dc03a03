# Sninara-EVP

Sninara-EVP is the spectral event processor of a flow cytometer sorter. It
takes 32 detector channels from two 100 MHz source-synchronous ADC ports,
restores each channel's baseline, lines up every laser's intercept in one
trigger window, measures each pulse, unmixes the 32 features into 24
abundances, gates and sorts the event against the drop clock, and sends an
event record to the host. The chip is built flat in IHP SG13G2: a 120 MHz core
with 11 SRAM macros in an 85-pad ring.

![routed chip](runs/routed_layout.png)

The picture shows the routed chip of the clean-checkout run of commit bcd1c4a
(2938.56 um die), drawn from its GDS by `make pictures`:
Metal2 red, Metal3 green, Metal4 ochre, Metal5 violet, the TopMetal power grid
and the pads on top. The two delay-line SRAM stacks stand on the west and east
edges, the coefficient memory and the feature queue on the south edge and the
output queue on the north edge. `runs/congestion.png` shows the global route's
wire demand.

The design is **not signed off**. The RTL is frozen. `make signoff` has run
twice from a fresh checkout to the sealed GDS and a full sign-off verdict in
every mode and corner. The latest, of commit 01e7aff (the repair after
detailed routing without `repair_design`), reads `SIGNOFF FAIL` with 25
checks passing, among them DRC with seal ring and fill, LVS, routing and IR
drop (run record Clean-checkout run of the repair without repair_design, in
runs/). Slack failed only on a stale open item from the run before (recovery,
now met); slack, electrical, clocks and antenna stay open, and the open items
in `signoff/pending` now name this run's misses with their figures. The worst
is setup at -0.994 ns. That run showed why the repair's own view (-0.280 ns)
was kinder than sign-off: sign-off reads its extraction with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, and
the repair read it unscaled. The repair now scales the same way (commit
452d379), which reproduces sign-off's figures on that run's database; it has
not yet run in the flow.

## Targets and results

Figures are from the clean-checkout run of commit bcd1c4a (variant `base`,
sign-off out folder `build/signoff/evp_chip-base` in that clone) unless the
row names another run; the post-route repair run (`v4`) is the one before.
The clean-checkout run of commit 01e7aff is named "clean checkout of
01e7aff" where its figures stand.

| target | specification | result | run |
|---|---|---|---|
| core clock, slow corner, routed | 8.333 ns, no negative slack | -0.994 ns, TNS -3.875 ns, 20 endpoints: delay line A's word select through size-1 NAND gates on long single-load nets; -1.332 ns and 41 endpoints in the clean checkout of bcd1c4a | clean checkout of 01e7aff |
| recovery, functional mode | no negative slack | met (-0.453 ns in the clean checkout of bcd1c4a) | clean checkout of 01e7aff |
| hold, functional mode | no negative slack | -0.064 ns at the fast corner, -0.034 ns at the typical one, 2 endpoints (delay line B's FIFO SRAM address) | clean checkout of 01e7aff |
| hold, shift and capture | no negative slack | -0.064 ns, 2 endpoints, the functional SRAM address path; the ADC data pins are met | clean checkout of 01e7aff |
| removal, shift and capture | no negative slack | met | clean checkout of bcd1c4a |
| forwarded outputs and irq | no negative slack | met at every corner | clean checkout of bcd1c4a |
| electrical | Liberty and SDC limits | 20 pins over the slew limit (worst 2.943 ns) and 3 over their capacitance limit at the slow corner (worst 327.1 fF against 300 fF), one of them an SRAM output (B_DOUT[24], 83.85 fF against 64 fF), which is also over at the typical and fast corners | clean checkout of 01e7aff |
| clock pins' slew | 150 ps at the typical corner | 166.27 ps on one pin | clean checkout of 01e7aff |
| MAC_LANES | 2 to 4, nearest 34,000 cells | 2 | testbench on the RTL |
| cell count | 34,000 planned, at most 68,000 | 64,278 synthesized (size check passes), 82,356 routed at the freeze | RTL freeze |
| utilization | 56%, square die | 62.0% of the 2212.80 um core after routing; 56% needs a 3054.24 um die | clean checkout of 01e7aff |
| clock tree skew, insertion, hold buffers | 0.6 ns, 3.5 ns, 10% | 0.640 ns (fails), 3.096 ns, 3.77% at the slow corner; 0.389 ns, 1.465 ns at the fast corner (extracted; 0.560 ns slow in `v4`) | clean checkout of 01e7aff |
| global route overflow | none | 0 (18.8% usage) | RTL freeze |
| routing, antenna | no violation | router and sign-off routing check clean; 3 nets over the antenna ratio, worst 427.43 against 200 | clean checkout of 01e7aff |
| static IR drop | 3% per rail | 0.61% VDD, 0.51% VSS | clean checkout of 01e7aff |
| DRC with seal ring and fill | clean, no waiver | clean in the main, density, front-end, back-end and well decks (Metal2 38.78%, Metal3 50.85%); 1,056 Pad.fR markers where the kit's bond pad meets its I/O cell are noted and not counted; the kit's extra rule decks are not run | clean checkout of bcd1c4a and of 01e7aff |
| LVS | clean | passes (24 of 24) | clean checkout of 01e7aff |
| DC current density | technology LEF limits | worst 0.927 of the limit (a VSS Metal1 rail), none over | clean checkout of 01e7aff |
| scan | four balanced chains, shift through each | 2631, 2631, 2629, 2631 registers, shift passes on the routed netlist (251 s) | clean checkout of 01e7aff |
| four-state after reset | no unknown control output | passes on the routed netlist (1,245 samples) | clean checkout of 01e7aff |
| crossings, equivalence, RTL match, gate simulation | pass | pass | clean checkout of bcd1c4a |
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
That is the outline proposed for the limits. The misses that remained called
for repair on the routed database, not RTL (run record RTL freeze run).

## Status

Closed: the interface specification and the plan, the full RTL with all 11
SRAMs, the reference model and the testbench (nine runs, 99.6% of lines and
99.7% of branches, 29 of 30 mutants and 18 of 20 in control logic), four
stitched scan chains with their shift simulation, the four-state reset
simulation, the clock tree with its own report, detailed routing with no
router violation, the repair on the routed wires, LVS, the static IR drop and
current density, the seal ring and fill, the pad list and bonding table, and
two runs of `make signoff` from a fresh checkout with a full verdict.

Open: the misses in `signoff/pending`, each with its figure and cause. In the
clean-checkout run of 01e7aff they are delay line A's word-select setup
(-0.994 ns, size-1 NAND gates on long single-load nets, which the repair's
unscaled view did not show as weak enough); 0.064 ns of hold on one SRAM
address path; 20 slew and 3 capacitance misses at the slow corner, one of
them an SRAM output pin over its 64 fF limit; one clock pin's slew (166.27 ps); three
antenna ratios after three rounds of antenna repair; the clock skew at the slow corner (0.640 ns against 0.6 ns) and the
utilization row of the project's own checks; and the utilization of about
62%, which the proposed outline resolves. The repair with sign-off's
capacitance scaling (commit 452d379) has not yet run in the flow. The kit's
extra DRC decks are left out of sign-off as at a release (three of them were
clean on the freeze run, three ran for over 55 minutes each without
finishing).

## Using the repository

The project needs these tools, installed outside it: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its built-in slang front end, Verilator 5, Icarus Verilog, KLayout
with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2`. The build folder `build/` may be a link to a folder
on a larger disk. A full `make signoff` from a fresh checkout took about 3
hours 50 minutes of running at 8 threads with the repair step after routing
(67 minutes of it), while other runs shared the machine.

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
