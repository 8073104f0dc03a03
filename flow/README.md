# Sninara-EVP flow

The chip is built flat with OpenROAD-flow-scripts, which the project's Makefile drives from the
project root with `flow/config.mk` as the design configuration. The kit is used in place at
`$PDK_ROOT/ihp-sg13g2` and ORFS at `$FLOW_HOME`. Every run writes to `build/orfs`, with one folder
per flow variant (`VARIANT`, default `base`), and saves a database after each stage
(`1_synth.odb` to `6_final.odb`). Runs use 12 threads (`NUM_CORES`, pinned in the Makefile; 8 up to release 1.0) so that they repeat at one count.

## Targets

| target | result |
|---|---|
| `make synth` | `1_2_yosys.v`, `1_synth.odb` and the die and core size in `objects/.../size.mk` |
| `make floorplan` | pad ring, macros, scan flops and power grid in `2_floorplan.odb` |
| `make place` | placed and legalized database `3_place.odb` |
| `make ci-flow` | synthesis through global placement, then the checks below in every mode; in the capture mode, every scan enable that scan_en drives must have an arrival |
| `make ci-flow-bad` | the capture-mode checks with scan_en held low by case analysis (`tests/cases/capture_scan_en_held.sdc`), which must fail on that rule |
| `make check-floorplan` | the floorplan and scan checks on `3_place.odb`, the SRAM pin cells among them |
| `make check-floorplan-bad` | the same checks on bad inputs (`tests/cases`), each of which must fail |
| `make report-timing` | slow-corner timing of `REPORT_STAGE` (default `3_place`) with `constraints/$(MODE).sdc` |
| `make cts` | clock tree with the project's own hooks |
| `make grt` | global route, to judge a change before detailed routing |
| `make clock-report` | the clock tree targets at the slow and fast corners (`CLOCK_STAGE`, default `4_cts`) |
| `make four-state` | four-state Icarus simulation of the placed netlist: no control output unknown after reset |
| `make four-state-bad` | the same on a netlist whose irq register has lost its reset, which must fail |
| `make scan-shift` | shift through the four chains of a netlist (`SCAN_SOURCE`, default `6_final.v`), each output checked against its input delayed by the chain's length |
| `make scan-shift-bad` | the same on a netlist with one scan input tied low, which must fail |
| `make route`, `final`, `gds` | detailed route with antenna repair, filler cells, `6_final.odb` and `6_final.gds` |
| `make eco-rerun` | the repair after detailed routing alone, on the `5_2_pre_eco.odb` that the route stage keeps, writing `5_2_route.odb`; a variant whose earlier stages are copied from another build folder needs its own `objects/klayout.lyt`, since a copied one names the other variant's technology LEF and the GDS merge then drops every via |
| `make eco-last-rerun` | the repair's last step alone (clock delay cells for the setup misses left after routing, late SRAM clock pins moved up the tree where the new net's driver is within 400 um, a delay cell for an early pin whose setup slack had held it), on `5_2_route.odb`, which it writes again |
| `make sealed-gds` | the kit's seal ring and the project's Activ, GatPoly and metal fill added to `6_final.gds`, giving `evp_chip_sealed.gds`, the GDS that sign-off reads |
| `make sealed-density` | the kit's density rules alone on the sealed GDS, which fail on an unfilled one |
| `make check-final` | the floorplan and scan checks on `6_final.odb` |
| `make pictures` | `runs/routed_layout.png` and `runs/congestion.png` (wire demand of the global route) |
| `make current-density` | DC current of every supply segment and via against the technology LEF, from a sign-off run's ir folder (`IR_DIR`) |
| `make current-density-bad` | the same on two bad inputs, which must fail |
| `make clock-report-bad` | the clock tree report with one register clocked straight from the pad, which must fail on skew |
| `make area-report` | routed standard-cell and SRAM area, and the square core and die that 56% utilization gives |
| `make antenna-strict` | the kit's antenna deck without credit for a driver joined only through a higher metal, on `6_final.gds`, with the net, driver and gate of each marker; any marker fails |
| `make antenna-strict-bad` | the same on a generated GDS with an unprotected gate, which must fail |
| `make topmetal2-wide` | the kit's rule TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um) through the own deck `topmetal2_wide.drc`, which sign-off also runs, on the sealed GDS (`TOPMETAL2_GDS`); any marker fails |
| `make topmetal2-wide-bad` | the same on a generated GDS of six cases, which must mark exactly the two that break the rule |
| `make check-bonding` | the lead table against the pad order of `6_final.odb`, and every bond wire against the length, angle and pitch limits of the pad list |
| `make check-bonding-bad` | the same on four bad inputs, each of which must fail |
| `make bonding-diagram` | `runs/bonding_diagram.png`, the die in the 88-lead QFN with its bond wires |
| `make views` | the hand-off views in `build/views` from `6_final.odb` and sign-off's SPEF (`VIEW_SPEF_DIR`), with checksums and sizes; each Liberty pin's timing groups are sorted, since the model writer gives no fixed order |
| `make views-update` | copies the small text views into `views/`, which sign-off's rebuilt check compares |
| `make views-check` | reads each view back (LEF and Liberty in OpenROAD, netlist with SPEF and SDC in OpenSTA) |
| `make views-check-bad` | the same on a LEF with a pin cut from its bond pad, which must fail |
| `make release-reports` | clock, timing, IR and power excerpts for chip integration from the final database and the last sign-off run (`REPORT_DIR`) |
| `make release-reports-bad` | the report step on a sign-off report without its slack check, which must fail |
| `make unit-report` | logic cells, registers and area per unit from a synthesis with the hierarchy kept, beside the flat netlist |
| `make signoff` | every stage to the sealed GDS, then sign-off's extraction, the hand-off views from it and `signoff run` with `--record`; the checks that read only the final database or GDS (the stricter antenna deck among them) and every bad input run beside it, and the clock report, current density and views' read-back after it |
| `make signoff SIGNOFF_RUN=--release` | the same with sign-off's release bars: nothing may be open, and the figures are compared with `runs/signoff.csv` rather than written |
| `make release-record` | the release record in `runs/release_1_0/record.rst` from the log of that run (`RELEASE_LOG`, with `RELEASE_START`, `RELEASE_END`, `RELEASE_STATUS`), its sign-off report and the views' checksums |
| `make release-record-bad` | the same on a log that ends before the sign-off verdict, which must fail |

## Stages

| stage | project file | what it does |
|---|---|---|
| synthesis | `config.mk`, `size.tcl` | slang front end, flat, ABC area script, ABC buffers removed later, pads barred from mapping; the netlist's own estimate of the core written for comparison |
| floorplan | `pad_ring.tcl`, `pad_order.tcl`, `tracks.tcl`, `fastroute.tcl` | pads in the planned order, corners, IO fillers, bond pads and port terminals |
| floorplan | `post_floorplan.tcl` | every flop replaced by its scan twin, scan enables joined to `scan_en` |
| macro placement | `macros.tcl` | the 11 SRAMs placed by query and fixed, 10 um keep-outs |
| power grid | `pdn.tcl` | core ring on TopMetal1 (rails 3.0 um apart) and TopMetal2 (5.0 um apart, for the kit's rule TM2.bR), straps on both, Metal1 rails, Metal5 macro grid over the SRAMs |
| power grid, after | `post_pdn.tcl`, `sram_pin_cells.tcl` | SRAM pin cells: a cell of its own beside every SRAM signal input but the clock pins, fixed (FIRM) before global placement on the free sites nearest its pin in the first four rows outside the halo: the input's own tie cell for a constant input, a new diode for any other; a cell more than 40 um from its pin stops the run |
| placement | `scan_stitch.tcl` (from `post_global_place.tcl`) | four scan chains stitched by location after global placement, lock-up latches between clock trees, the scan enables of the three registers that make clocks (clk_half divider, eo_clk, cc_strobe) tied low, `scan_chains.tsv` written to the results |
| placement | `supply.tcl` | supply pins of new cells joined after each step |
| clock tree | `cts_prepare.tcl` | the half-rate mux joined straight to the divider register |
| clock tree | `cts_post.tcl` | pad buffer, clk_half divider (size 2) and mux beside the pad buffer with the divider's data loads behind a buffer, clk_half root and subtree buffers, branches moved to taps of matching arrival, divider on an early tap and moved once more by the error seen with the sign-off constraints, two delay cells in front of each eo_data and eo_valid pad, clk_half source latency, then repair: setup, the series chains of three or more rebuffer cells removed (`buffer_chains.tcl`) and setup again by sizing alone, then hold |
| global route | `global_route.tcl` | Metal2 and Metal3 kept at 35% and 50% of their tracks, Metal4 and Metal5 at 85%; the SRAM pin cells checked, and each diode that a repair left on a buffer's input net moved back to its pin's net |
| global route, before the stage's route | `global_route_repair.tcl` | a global route of its own, the platform's repair on its parasitics (design, setup, the rebuffer chains removed and setup again by sizing, then hold) and legalization; the stage then routes every net afresh instead of rerouting the repaired ones (`SKIP_INCREMENTAL_REPAIR`) |
| detailed route | `eco.tcl` (from `POST_DETAIL_ROUTE_TCL`) | repair on the routed wires: a copy of the database is extracted in a separate run, the half mux's test clock input is moved to the trunk, early clock pins of clk_core and clk_half (the divider's apart) get a delay cell and slow ones a buffer (each placed at its pin), setup is repaired by sizing, weak drivers are strengthened (a buffer or inverter already strong enough is left as it is), hold is repaired by buffers, the ADC inputs get delay chains for test-mode hold, and the changed nets are routed again; a second round repeats the local repairs, the last step delays the clocks of registers still short of setup, moves late SRAM clock pins up the tree where the new net's driver is within 400 um, and delays an early pin that its setup slack had held, and a further round repairs hold, moves SRAM pin diodes back to their pin's net and puts a diode at each gate over 90% of an antenna limit |
| clock tree | `clock_tree_report.tcl` | skew, largest insertion from the pad and hold-cell share, at the slow and fast corners (`make clock-report`) |

## Closure variants

`VARIANT=c1` and `VARIANT=c2` are trial flows for the closure work; `base` is the signed-off flow,
and no script changes what it does. `config.mk` sets `CLOSURE_FLOW` for both, which each script
below tests, and `LAYER_PARASITICS_FILE` to `wire_rc.tcl`.

| stage | project file | what c1 adds |
|---|---|---|
| every stage that loads the design | `wire_rc.tcl` | per-layer wire estimates with the Metal4 and Metal5 figures fitted to extraction, a clock estimate fitted to long clock nets, capacitance 1.12 times at the slow corner and 0.88 times at the fast one |
| clock tree | `cts_post.tcl` | the re-tap step keeps a pin's own net as a candidate at any distance; the clk_half root wire cut into 0 to 8 sg13g2_buf_16 stages, the count that lands the clk_half registers nearest the clk_core median with `constraints/func.sdc`; the ADC inputs' setup paths to clk_core dropped in the repair |
| global route | `global_route.tcl` | a buffer on the half-rate mux's select pin |

c2 is c1 with `MAX_ROUTING_LAYER` at TopMetal1 for every net; the floorplan check's layer rule
fails it, as the plan keeps signals to Metal5.

## Sizing

The outline is the one fixed at RTL freeze: a core of 2328.48 um square in a die of 3054.24 um,
set in `config.mk`, which holds the routed standard cells and SRAMs at about 56%. The die adds a
ring margin of 362.88 um a side, which is a multiple of both the site width and the row height.
`size.tcl` still writes the netlist's own estimate to `size.mk` (each flop at its scan twin's size,
each load of a tie cell as one tie cell, ABC's buffers left out), and nothing reads it. The
floorplan check holds the placed design to 52% (`PLACED_UTIL_TARGET`) and the final database to
56% (`CORE_UTIL_TARGET`), each within 3 points.

## Constraints

| file | read by | contents |
|---|---|---|
| `constraints/clocks.sdc` | every functional file | clk_core, ADC and SPI clocks |
| `constraints/interfaces.sdc` | every functional file | port delays and crossings |
| `constraints/electrical.sdc` | every file | uncertainty, 5% derates, drivers and loads |
| `constraints/func.sdc` | sign-off, mode func | clk_half, clk_eo and clk_cc as generated clocks, test_mode and scan_en held at 0 |
| `constraints/shift.sdc`, `capture.sdc` | sign-off, modes shift and capture | clk_core at 40 ns, test_mode held at 1, scan_en at 1 or 0 |
| `constraints/flow.sdc` | the flow | functional clocks with stand-ins for clk_half, clk_eo and clk_cc, test_mode and scan_en free |

Every file is read from the project root and needs no Tcl variable. With `::clock_tree_built` set
to 1, all clocks are propagated. OpenSTA stops during rebuffering (an assertion in
`RequiredCmp::requiredsSave`) once clk_half is a generated clock, so the flow declares clk_half as
a clock of its own on the clock mux output, in phase with clk_core, and times the forwarded clocks
against virtual copies with a fixed latency of 4.8 ns for their register and pad. Sign-off reads
all three as generated clocks. After the clock tree the stage gives clk_half a source latency,
its fast-corner insertion as the early and its slow-corner insertion as the late figure, and
false-paths the forwarded clocks in the flow only, because a source latency on them made hold
repair insert about 1,800 buffers for misses that the sign-off constraints do not have. The
forwarded outputs are judged with the sign-off constraints, one corner at a time. The stage also
drops the clk_core paths from spi_cs_n and spi_mosi, which exist only with test_mode free and
otherwise stop hold repair on their clk_spi paths.

The repair after detailed routing (`eco.tcl`, with its procedures in `eco_procs.tcl`) keeps the
database it starts from as `5_2_pre_eco.odb` and extracts the routed wires with the platform's
rules in a separate OpenROAD run. It reads the result at the slow corner with the unit of
capacitance set to 1.12 pF and at the fast corner with 0.88 pF, as sign-off reads its own
extraction, and takes clk_half's source latency again from the divider path on each extraction.
Before the first round it moves the half-rate mux's test clock input from the core tree leaf that
the tree builder chose to the trunk beside it, so that clk_half is not a whole tree late in the
test modes.
It runs in two rounds. The first: buffers on clock pins with slow edges (over 0.16 ns at the slow
corner; over 0.18 ns and size 16 at an SRAM), then delay cells on clock pins more than 0.57 ns ahead of
the latest sink, each pin taking only as many as its launched setup slack allows;
for each ADC input, the number of delay cells that its test-mode hold against clk_core needs,
held to its functional setup slack; setup repair by sizing with 0.2 ns of margin; a stronger
driver for every net over 2.0 ns at a load, 0.45 ns at an SRAM pin or 240 fF, every SRAM output
net over 50 fF and every net on a setup path under 0.1 ns whose load sees over 0.8 ns (a larger
buffer or inverter in place, or a buffer at any other driver's pin); hold repair with 0.1 ns of
margin; the ADC delay chains after their pads; then legalization and routing of the changed nets.
The second round extracts the result again and repeats the clock, setup (0.1 ns), driver and
hold (0.05 ns) steps on it, takes delay cells out of an ADC chain whose pin misses functional
setup, counts the chains again and lengthens one that still falls short of test-mode hold (or,
where the pin's setup slack refuses, delays the failing endpoint alone), gives a delay cell to the
clock of a register that still misses setup after sizing, where its hold, launched setup and the
latest sink allow, and routes its changes, followed by up to five rounds of antenna repair with a 20% ratio
margin. A last step (`eco_last.tcl`) reads the extraction of the routed result and, if an
endpoint still misses setup, gives its register the same clock delay cell; it also moves the slew
buffer of an SRAM clock pin that ends over 0.57 ns after the earliest sink up one level of the
tree, where the SRAM's pins have room for the earlier clock, and routes those nets again. The
repair ends with a diode (`antenna_gates.tcl`) at every gate whose ratio on a metal layer is over
90% of that layer's limit in the router's check, since the router credits a driver that joins the
net only through a higher metal and the stricter antenna deck does not; those nets are routed again
and extracted. New repair cells are legalized before each setup repair. Nets that a round adds have no extracted parasitics, so setup is repaired by sizing
alone and before any net is split, and the ADC chains are counted before any data net changes.
`repair_design` is not used, as it plans on wire estimates (see the post-route repair record).
It drops two bounds in the flow only. rst_n is released through a synchronizer in functional use
and through the bypass in the test modes, so its setup and recovery bound goes, which lets the
removal repair delay it. The ADC inputs reach a clk_core register only through the test clock
muxes, so their setup paths into clk_core go, which frees their test-mode hold repair from the
8 ns bound between the ADC clocks and clk_core. Sign-off times these paths with its own
constraints in every mode, with no such exception.

## Checks

`ci_checks.tcl` reads `3_3_place_gp.odb` and fails on a macro that is not fixed, lies outside the
core, off the manufacturing grid or on another macro, on a supply pin without a net, on a macro or
pad that the grid does not reach, on a name in any mode's constraints that matches nothing, and on
an unconstrained endpoint or port. The chains are stitched by then.

`check_floorplan.tcl` reads `3_place.odb` (or `CHECK_ODB`, which `make check-final` sets to
`6_final.odb`), takes the settings of `config.mk` as the flow variant (`FLOW_VARIANT`, from
`VARIANT`) sees them, counting a block that tests the variant only for the variants it names and
stopping on any other conditional, leaves filler cells out, and fails on any of these:

| check | requirement |
|---|---|
| utilization | standard cells and SRAMs over the core area within 56% +-3 |
| keep-outs | no standard cell within 10 um of an SRAM |
| pads | every signal and supply pad on its planned edge, in the planned order, with a filler on each side |
| macro orientation | FIFOs A0 and A2 MX, A1 and A3 R0, B0 and B2 R180, B1 and B3 MY, coefficient memory and feature queue MX, output queue R0 |
| scan flops | no plain flop is left. Clock gates and lock-up latches are not flops |
| scan chain ends | the four chain heads' pads (adc_a_data[0], adc_a_data[1], adc_b_data[0], adc_b_data[1]) drive the core, and the scan-out mux of chain k drives the eo_data[k] pad and is selected by test_mode |
| scan chains | each chain traced from its scan-out mux through buffers, delay cells and lock-up latches reaches its head pad, no chain ends on a synchronizer's first stage, lengths within 1%, and every scan flop is on a chain but at most three clock-making registers whose scan input is their data input |
| scan enables | every scan flop's SCE is connected |
| layers | MAX_ROUTING_LAYER is Metal5 and VDD and VSS run on Metal5, TopMetal1 and TopMetal2 |

The bad inputs are `tests/cases/low_utilization.mk` (a plan of 40%), `tests/cases/wrong_layer.mk`
(a settings file with TopMetal1 as the top signal layer), `tests/cases/unknown_conditional.mk` (a
conditional that names no variant, FAIL settings), `tests/cases/rotated_macro.tcl` (FIFO A1 turned to MX in memory) and
`tests/cases/scan_out_on_wrong_pad.tcl` (chain 2's scan-out mux moved onto the eo_data[3] pad) and
`tests/cases/scan_chain_cut.tcl` (one scan input opened in the middle of chain 3).

## Release 1.0's gate list

`release_1_0/antenna_gates.tsv` names the three gates that the stricter antenna deck found on the
layout of commit 47d2908, and `release_1_0/antenna_gate_list.tcl` gives each a diode. They run at
commit c7dbc32 (tag v1.0), where `eco.tcl` reads them before the second round's route. The present
flow builds a new netlist, whose cells and nets have other names, and finds its gates with the
near-limit step instead; neither file is read by the build or by CI.
