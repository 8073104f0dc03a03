# Sninara-EVP

Sninara-EVP is the spectral event processor of a flow cytometer sorter. It
takes 32 detector channels from two 100 MHz source-synchronous ADC ports,
restores each channel's baseline, lines up every laser's intercept in one
trigger window, measures each pulse, unmixes the 32 features into 24
abundances, gates and sorts the event against the drop clock, and sends an
event record to the host. The chip is built flat in IHP SG13G2: a 120 MHz core
with 11 SRAM macros in an 85-pad ring.

![placed trial netlist](runs/placed_layout.png)

The picture shows the placed trial netlist (2932 um die), drawn from the
placed database by `make picture`. The SRAMs are
blue: the two delay-line stacks west and east, the coefficient memory and
the feature queue on the south edge, the output queue on the north edge.
Standard cells are coloured by unit: port A orange, port B yellow, pulse
lanes and trigger green, unmixing engine red, sort and charge output purple,
event output and registers teal. Grey cells are logic that synthesis left
without a unit name.

The design is **not signed off**. It has reached a placed database and a
clock tree, and global route was tried on an earlier placement. Detailed
routing, GDS and the full sign-off run are still to come.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, slow corner, placed, registers | 8.333 ns, slack at least -0.42 ns (5%) | -0.18 ns | trial netlist through placement |
| forwarded outputs eo_data, cc_code, placed | slack not negative after the tree | -1.80 ns with ideal clocks, open until the tree | trial netlist through placement |
| hold, placed | not negative after repair | -0.74 ns before hold repair (SRAM write data), +0.05 ns after the tree | trial netlist through placement, clock tree record |
| MAC_LANES | 2 to 4, nearest 34,000 cells | 2 | trial synthesis |
| cell count | about 34,000 | 53,780 logic cells, 10,299 registers (trial: 53,150, and 61,272 at 4 lanes) | trial synthesis |
| utilization | 56%, square die | 57.9% placed, core 2206 um, die 2932 um | trial netlist through placement |
| constraints | every mode and corner | early sign-off PARTIAL, lock, sdc, constrained and exceptions pass | trial netlist through placement |
| sustained rate | event_interval x MAC_LANES at most 768 | 384 x 2 = 768 | testbench on the RTL |
| sort latency | at most 108 + 768 / MAC_LANES cycles | 455 of 492 | testbench on the RTL |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | testbench on the RTL |
| clock tree skew, insertion, hold buffers | 0.6 ns, 3.5 ns, 10% | 0.54 ns, 3.21 ns, 2.8% (slow corner, last placement) | clock tree and global route of the trial netlist |
| global route overflow | none | 0 | clock tree and global route of the trial netlist |
| static IR drop | 3% per rail | not yet run | |
| DRC, LVS, seal ring, fill | clean, no waiver | not yet run | |

The records in runs/ give the figures and the reports they come from.

## Status

Closed: the interface specification, the plan and its review table, the full
RTL of every unit with all 11 SRAMs, the reference model and the testbench
(eight runs that pass on the RTL and catch 27 of 30 mutants), the trial
synthesis and the MAC_LANES choice, constraints for the func, shift and
capture modes, the flow through placement with the floorplan and scan checks,
the early sign-off on the placed database, and a clock tree that meets the
skew, insertion and hold-cell targets.

Open:

- the cell count is 58% above the planned 34,000, so the core and die are
  larger than the plan's estimate (2.93 mm against 2.8 mm)
- the forwarded outputs can only be judged after clock tree synthesis (the
  tree gives them +3.07 ns and +3.02 ns of setup, +0.82 ns and +0.66 ns of
  hold)
- after the clock tree, irq misses setup by 0.24 ns at the slow corner,
  with every other path met at both corners
- scan chains are replaced but not stitched
- detailed routing, GDS, the IR and scan scripts, and the full sign-off run

## Using the repository

The project needs these tools, installed outside it: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its built-in slang front end, Verilator 5, KLayout with its Python
module (`$PYTHON_EXE`, for the layout picture), and the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2`. The build folder `build/` may be a link to a folder
on a larger disk.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/evp_chip.toml --only lock,design,bench,mutants`, the
flow through global placement with its checks in every mode, placement, the
early sign-off on the placed database, and the floorplan and scan check with
its two bad inputs. Single stages are `make synth`, `make floorplan`,
`make place`, `make report-timing` and `make picture`.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top evp_chip |
| tb/, model/ | self-checking testbench and reference model |
| constraints/ | SDC for the modes func, shift and capture, and the flow's own |
| flow/ | Tcl for each stage, settings in config.mk |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | interface, plan, design review |
| runs/ | runs table, run records, layout picture |
| tests/cases/ | bad inputs for the project's own checks |
