# Sninara-EVP

Sninara-EVP is the spectral event processor of a flow cytometer sorter. It
takes 32 detector channels from two 100 MHz source-synchronous ADC ports,
restores each channel's baseline, lines up every laser's intercept in one
trigger window, measures each pulse, unmixes the 32 features into 24
abundances, gates and sorts the event against the drop clock, and sends an
event record to the host. The chip is built flat in IHP SG13G2: a 120 MHz core
with 11 SRAM macros in an 85-pad ring.

![routed chip](runs/routed_layout.png)

The picture shows the routed chip of the RTL freeze run (2938.56 um die),
drawn from its GDS by `make pictures`: Metal2 red, Metal3 green, Metal4 ochre,
Metal5 violet, the TopMetal power grid and the pads on top. The two
delay-line SRAM stacks stand on the west and east edges, the coefficient
memory and the feature queue on the south edge and the output queue on the
north edge. `runs/congestion.png` shows the global route's wire demand.

The design is **not signed off**. The RTL is frozen. Two full passes have
reached a sealed GDS with seal ring and fill and run the full sign-off in
every mode and corner; in the second, the RTL freeze run, every check but DRC
had given its verdict when this was written, and DRC had given its density
result. Every miss stands in `signoff/pending` with its figure.

## Targets and results

Figures are from the RTL freeze run (variant `v2`, sign-off out folder
`build/signoff/evp_chip-v2`) unless the row names another run.

| target | specification | result | run |
|---|---|---|---|
| core clock, slow corner, routed | 8.333 ns, no negative slack | -3.59 ns, TNS -86.3 ns, 91 endpoints, 87 of them in the front end's delay-line word select, write-buffer gates, baseline B and lane B accumulators | RTL freeze |
| hold, functional mode | no negative slack | -0.046 ns, 9 endpoints at the fast corner | RTL freeze |
| hold and removal, shift and capture | no negative slack | -2.34 ns from the ADC data pins (276 endpoints), -0.71 ns from rst_n (7 endpoints) | RTL freeze |
| forwarded outputs and irq | no negative slack | met at every corner | RTL freeze |
| electrical | Liberty and SDC limits | 269 pins over the slew limit and 32 over 300 fF at the slow corner, no fanout miss | RTL freeze |
| MAC_LANES | 2 to 4, nearest 34,000 cells | 2 | testbench on the RTL |
| cell count | 34,000 planned, at most 68,000 | 64,278 synthesized (size check passes), 82,356 routed | RTL freeze |
| utilization | 56%, square die | 61.8% of the 2212.80 um core after routing; 56% needs a 3054.24 um die | RTL freeze |
| clock tree skew, insertion, hold buffers | 0.6 ns, 3.5 ns, 10% | 0.704 ns, 3.073 ns, 3.32% at the slow corner; 0.392 ns, 1.468 ns at the fast corner (extracted) | RTL freeze |
| clock pins' slew | 150 ps at the typical corner | 158 ps on 4 pins | RTL freeze |
| global route overflow | none | 0 (18.8% usage) | RTL freeze |
| routing, antenna | no violation | router and sign-off routing check clean, no antenna violation | RTL freeze |
| static IR drop | 3% per rail | 0.61% VDD, 0.51% VSS | RTL freeze |
| DRC with seal ring and fill | clean, no waiver | Metal2 fill density 32.98% against 35% (M2.j) and 12 windows of 800 um below 25% on Metal2 (9) and Metal3 (3); the back-end deck lists 1,056 recommended Pad.fR items at the pads; the front-end and well decks are clean, and three further decks had not finished when this was written | RTL freeze |
| LVS | clean | passes (24 of 24) | RTL freeze |
| DC current density | technology LEF limits | worst 0.665 of the limit (Metal1 rail), none over | RTL freeze |
| scan | four balanced chains, shift through each | 2631, 2631, 2629, 2631 registers, shift passes on the routed netlist | RTL freeze |
| four-state after reset | no unknown control output | passes on the routed netlist | RTL freeze |
| crossings, equivalence, RTL match, gate simulation | pass | pass | RTL freeze |
| sustained rate | event_interval x MAC_LANES at most 768 | 384 x 2 = 768 | testbench on the RTL |
| sort latency | at most 108 + 768 / MAC_LANES cycles | 458 of 492 | testbench on the RTL |
| coverage | 90% of lines and branches | 99.6% and 99.7% | testbench on the RTL |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | testbench on the RTL |

The records in runs/ give the figures and the reports they come from.

## RTL freeze

The RTL is frozen at this commit. The last changes, each called for by the
first full pass, registered the baseline's level read, the delay line's input
and its selected word (setup misses of up to 4 ns across the SRAM stacks),
moved irq to the half-rate clock (0.24 ns short after the clock tree) and took
the clock divider's reset from its synchronizer in test mode too (port skew in
the test modes). The routed standard cells take 1.427 mm2
(82,356 cells) and the SRAMs 1.595 mm2, 61.8% of the present core. At 56%
utilization a square core needs 2328.48 um (on the 30.24 um grid of site
width and row height) and the die 3054.24 um with the 362.88 um ring margin.
That is the outline proposed for the limits. The misses that remain need
repair on the routed database, not RTL (see `runs/rtl_freeze.rst`).

## Status

Closed: the interface specification and the plan, the full RTL with all 11
SRAMs, the reference model and the testbench (nine runs, 99.6% of lines and
99.7% of branches, 29 of 30 mutants and 18 of 20 in control logic), four
stitched scan chains with their shift simulation, the four-state reset
simulation, the clock tree with its own report, detailed routing with no
router violation, LVS, the static IR drop and current density, the seal ring
and fill, and the pad list and bonding table.

Open: the misses in `signoff/pending`, each with its figure and cause.
The main ones: the setup misses in the delay lines and the electrical
misses, which need timing and design repair after detailed routing (a first
try crashed in the repair, so the flow has none yet); the test-mode hold and
removal misses, which the clock tree repair could not fix while the flow's
functional bounds on the same inputs stood; the clock skew of 0.70 ns after
extraction; the utilization of 61.8%, which the proposed outline resolves; and
the DRC density misses on Metal2 and Metal3, with the rest of the DRC
verdict still to be read. `make signoff` has not yet been run from a fresh
checkout; the freeze run was built in the working tree with the committed
scripts.

## Using the repository

The project needs these tools, installed outside it: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its built-in slang front end, Verilator 5, Icarus Verilog, KLayout
with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2`. The build folder `build/` may be a link to a folder
on a larger disk.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/evp_chip.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks in every mode, placement,
the early sign-off on the placed database, the floorplan and scan check with
its bad inputs, and the current density check's bad inputs.

    make signoff VARIANT=v2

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
