FLOW_HOME ?= $(error FLOW_HOME must point to the OpenROAD-flow-scripts flow folder)
OPENROAD ?= openroad
PYTHON_EXE ?= python3
VARIANT ?= base
# The thread count is pinned, so that every make signoff repeats at one count. A command-line
# value is ignored. It was 8 up to release 1.0. Variant c1 gave byte-identical databases from
# synthesis to the routed database before the repair at 8 and at 12 threads, as f5 had at 6 and 8
# (runs record Closure variants on main (c1 and c2), section Thread count), and 12 leaves three of
# the machine's 15 cores to the checks that run beside sign-off. Release 1.0 itself has not been
# built at 12.
override NUM_CORES := 12
WORK = build/orfs
RESULTS = $(WORK)/results/ihp-sg13g2/evp_chip/$(VARIANT)
LOGS = $(WORK)/logs/ihp-sg13g2/evp_chip/$(VARIANT)

# The platform appends to DONT_USE_CELLS, so the list is given on the command line. It keeps
# sg13g2_slgcp_1 usable (the clock gate wrapper instantiates it) and bars every pad cell from ABC.
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

CHECK = RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) FLOW_VARIANT=$(VARIANT) $(OPENROAD) -no_init -no_splash -exit

.PHONY: ci bench early picture pad-list synth floorplan place cts grt route clock-report final gds ci-flow report-timing check-floorplan check-floorplan-bad clean-flow

# the test command that CI runs
SIGNOFF_CONFIG = signoff/evp_chip.toml

ci: bench ci-flow ci-flow-bad early check-floorplan check-floorplan-bad current-density-bad release-record-bad release-reports-bad

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

early: place
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --early $(RESULTS)/3_place.odb

# layout picture of the placed database, committed in runs/
picture: place
	PICTURE_DB=$(RESULTS)/3_place.odb PICTURE_DUMP=$(RESULTS)/3_place.boxes \
	  $(OPENROAD) -no_init -no_splash -exit flow/layout_dump.tcl
	$(PYTHON_EXE) flow/layout_picture.py $(RESULTS)/3_place.boxes runs/placed_layout.png

# pad list and bonding table from the placed database
pad-list: place
	PAD_LIST_DB=$(RESULTS)/3_place.odb PAD_LIST_OUT=doc/pads.rst \
	  $(OPENROAD) -no_init -no_splash -exit flow/pad_list.tcl

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# later stages run stock for now
cts:
	$(ORFS) cts

# global route alone, to judge a change before detailed routing
grt:
	$(ORFS) $(RESULTS)/5_1_grt.odb

route:
	$(ORFS) route

# the repair after detailed routing alone, on the database that the route stage kept before it
.PHONY: eco-rerun
eco-rerun:
	test -f $(RESULTS)/5_2_pre_eco.odb
	$(ORFS) run RUN_SCRIPT=flow/eco_rerun.tcl RUN_LOG_NAME_STEM=5_2_eco_rerun

# the repair's last step alone, on the routed and repaired 5_2_route.odb
.PHONY: eco-last-rerun
eco-last-rerun:
	test -f $(RESULTS)/5_2_route.odb
	$(ORFS) run RUN_SCRIPT=flow/eco_last_rerun.tcl RUN_LOG_NAME_STEM=5_2_eco_last_rerun

final:
	$(ORFS) finish

gds: final

# through global placement, then the layout checks and each mode's constraints
MODES = flow func shift capture

ci-flow:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	@for mode in $(MODES); do \
	  CI_SDC=constraints/$$mode.sdc CI_MODE=$$mode $(ORFS) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$$mode || exit 1; \
	done

# the capture mode's constraints with scan_en held low must fail the scan_en check
.PHONY: ci-flow-bad
ci-flow-bad:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	@if CI_SDC=tests/cases/capture_scan_en_held.sdc CI_MODE=capture $(ORFS) run RUN_SCRIPT=flow/ci_checks.tcl \
	    RUN_LOG_NAME_STEM=ci_capture_bad > /dev/null 2>&1; then \
	  echo "ci checks passed the bad input tests/cases/capture_scan_en_held.sdc"; exit 1; \
	elif ! grep -q "^FAIL scan_en timed" $(LOGS)/ci_capture_bad.log; then \
	  echo "ci checks failed on tests/cases/capture_scan_en_held.sdc, but not on scan_en"; exit 1; \
	else \
	  echo "ci checks on tests/cases/capture_scan_en_held.sdc: $$(grep '^FAIL scan_en timed' $(LOGS)/ci_capture_bad.log), as it must"; \
	fi

# slow-corner timing of a stage, read as sign-off reads it
REPORT_STAGE ?= 3_place
MODE ?= func

report-timing:
	REPORT_STAGE=$(REPORT_STAGE) MODE_SDC=constraints/$(MODE).sdc \
	  $(ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE)_$(MODE)

check-floorplan: place
	$(CHECK) flow/check_floorplan.tcl

# clock tree skew, insertion and hold-buffer share, one corner per session
CLOCK_STAGE ?= 4_cts

# With SPEF_DIR set, the routed stage is read with the extracted parasitics of each corner.
SPEF_DIR ?=

clock-report:
	@status=0; for corner in slow fast; do \
	  spef=; if [ -n "$(SPEF_DIR)" ]; then spef=$$(ls $(SPEF_DIR)/$${corner}_*.spef 2>/dev/null | head -1); \
	    spef=$${spef:-$(SPEF_DIR)/$${corner}.spef}; fi; \
	  CLOCK_SPEF=$$spef CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner \
	  $(ORFS) run RUN_SCRIPT=flow/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)_$$corner || status=1; \
	done; exit $$status

# a register clocked straight from the clk_core pad must fail the skew target
.PHONY: clock-report-bad

clock-report-bad:
	@if CLOCK_CORNER=slow CLOCK_PREPARE=tests/cases/early_clock_pin.tcl \
	    $(ORFS) run RUN_SCRIPT=flow/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_bad > /dev/null 2>&1; then \
	  echo "clock-report passed the bad input tests/cases/early_clock_pin.tcl"; exit 1; \
	elif ! grep -q "FAIL skew" $(LOGS)/clock_bad.log; then \
	  echo "clock-report failed on tests/cases/early_clock_pin.tcl without a skew failure"; exit 1; \
	else \
	  echo "clock-report on tests/cases/early_clock_pin.tcl: FAIL skew, as it must"; \
	fi

# each bad input must fail its own check
check-floorplan-bad:
	@$(call expect_failure,CHECK_SETTINGS=tests/cases/low_utilization.mk,FAIL utilization)
	@$(call expect_failure,CHECK_SETTINGS=tests/cases/wrong_layer.mk,FAIL signal layers)
	@$(call expect_failure,CHECK_SETTINGS=tests/cases/unknown_conditional.mk,FAIL settings)
	@$(call expect_failure,CHECK_PREPARE=tests/cases/rotated_macro.tcl,FAIL macro orientation)
	@$(call expect_failure,CHECK_PREPARE=tests/cases/scan_out_on_wrong_pad.tcl,FAIL scan chain ends)
	@$(call expect_failure,CHECK_PREPARE=tests/cases/scan_chain_cut.tcl,FAIL scan chains)
	@$(call expect_failure,CHECK_PREPARE=tests/cases/pin_tie_moved.tcl,FAIL SRAM pin cells)
	@$(call expect_failure,CHECK_PREPARE=tests/cases/pin_diode_unfixed.tcl,FAIL SRAM pin cells)

expect_failure = if env $(1) $(CHECK) flow/check_floorplan.tcl > $(LOGS)/check_bad.log 2>&1; then \
	  echo "check-floorplan passed the bad input $(1)"; exit 1; \
	elif ! grep -q "$(2)" $(LOGS)/check_bad.log; then \
	  echo "check-floorplan failed on $(1) without '$(2)'"; exit 1; \
	else \
	  echo "check-floorplan on $(1): $(2), as it must"; \
	fi

# four-state simulation of the placed netlist after reset, and the same with a bad netlist
.PHONY: four-state four-state-bad

four-state: place
	RESULTS_DIR=$(RESULTS) flow/four_state.sh

four-state-bad:
	@mkdir -p build/four_state
	@if RESULTS_DIR=$(RESULTS) FOUR_STATE_SED=tests/cases/irq_reset_cut.sed flow/four_state.sh > build/four_state/irq_reset_cut.log 2>&1; then \
	  echo "four-state passed the bad input tests/cases/irq_reset_cut.sed"; exit 1; \
	elif ! grep -q "rst_n low, clocks stopped): irq=x" build/four_state/irq_reset_cut.log; then \
	  echo "four-state failed on tests/cases/irq_reset_cut.sed without an unknown irq"; exit 1; \
	else \
	  echo "four-state on tests/cases/irq_reset_cut.sed: irq unknown while rst_n is low, as it must"; \
	fi

# scan shift through the four chains of the final netlist, and the same with one chain cut
.PHONY: scan-shift scan-shift-bad

scan-shift:
	RESULTS_DIR=$(RESULTS) flow/scan_shift.sh

scan-shift-bad:
	@mkdir -p build/scan_shift
	@if RESULTS_DIR=$(RESULTS) SCAN_SED=tests/cases/scan_chain_cut.sed flow/scan_shift.sh > build/scan_shift/scan_chain_cut.log 2>&1; then \
	  echo "scan-shift passed the bad input tests/cases/scan_chain_cut.sed"; exit 1; \
	elif ! grep -q "eo_data\[[0-3]\] stuck at 0" build/scan_shift/scan_chain_cut.log || \
	    ! grep -q "FAIL 1 of 4 chains" build/scan_shift/scan_chain_cut.log; then \
	  echo "scan-shift failed on tests/cases/scan_chain_cut.sed without exactly one chain stuck at 0"; exit 1; \
	else \
	  echo "scan-shift on tests/cases/scan_chain_cut.sed: one chain stuck at 0, as it must"; \
	fi

# floorplan, scan and layer checks on the routed database
.PHONY: check-final pictures

check-final: final
	CHECK_ODB=$(RESULTS)/6_final.odb $(CHECK) flow/check_floorplan.tcl

# routed layout and global-route congestion, committed in runs/
pictures: final
	$(PYTHON_EXE) flow/congestion_picture.py $(RESULTS)/route.guide runs/congestion.png
	$(PYTHON_EXE) flow/routed_picture.py $(RESULTS)/6_final.gds runs/routed_layout.png

# seal ring and fill on the final GDS, giving the GDS that sign-off reads
.PHONY: sealed-gds sealed-density

SEAL_FILL_IN ?= $(RESULTS)/6_final.gds
SEALED_GDS ?= $(RESULTS)/evp_chip_sealed.gds

sealed-gds: $(SEALED_GDS)

$(SEALED_GDS): $(SEAL_FILL_IN) flow/seal_fill.py
	$(PYTHON_EXE) flow/seal_fill.py --input $< --output $@ --work build/sealfill

# the kit's density rules alone on the sealed GDS, which take about 10 minutes and fail on any marker
sealed-density:
	rm -rf build/sealfill/density
	$(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(abspath $(SEALED_GDS)) \
	  --topcell=evp_chip --run_dir=$(abspath build/sealfill/density) --density_only --density_thr=3

# DC current density of the supply nets, from the ir folder of a sign-off run
.PHONY: current-density current-density-bad

IR_DIR ?= build/signoff/evp_chip/ir
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CURRENT_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

current-density:
	python3 flow/current_density.py $(IR_DIR) --nets VDD VSS --lef $(CURRENT_LEFS)

current-density-bad:
	@$(call current_failure,current_over_limit,FAIL current density: 1 of 3 segments over the limit)
	@$(call current_failure,current_unknown_layer,unknown layer Metal9)

current_failure = mkdir -p build/current; \
	if python3 flow/current_density.py tests/cases/$(1) --nets VDD --def tests/cases/current_over_limit/grid.def \
	  --lef $(PLATFORM_LEF)/sg13g2_tech.lef > build/current/$(1).log 2>&1; then \
	  echo "current-density passed the bad input tests/cases/$(1)"; exit 1; \
	elif ! grep -q "$(2)" build/current/$(1).log; then \
	  echo "current-density failed on tests/cases/$(1) without '$(2)'"; exit 1; \
	else \
	  echo "current-density on tests/cases/$(1): $(2), as it must"; \
	fi

# The final database and GDS are made again whenever the routed database that they seal is newer,
# as after a repair step run alone on 5_2_route.odb, so that an old GDS is never taken as up to date.
$(RESULTS)/5_2_route.odb:
	$(ORFS) route

$(RESULTS)/6_final.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) finish

# the kit's antenna deck with no credit for a driver that only a higher metal joins, on the final
# GDS (about 30 minutes), and the same on a generated bad GDS
.PHONY: antenna-strict antenna-strict-bad

ANTENNA_GDS ?= $(RESULTS)/6_final.gds
ANTENNA_DB ?= $(RESULTS)/6_final.odb

antenna-strict:
	$(PYTHON_EXE) flow/antenna_strict.py $(ANTENNA_GDS) --db $(ANTENNA_DB) --out build/antenna_strict/$(VARIANT)

antenna-strict-bad:
	@mkdir -p build/antenna_strict/bad
	@$(PYTHON_EXE) tests/cases/antenna_bad.py build/antenna_strict/bad/antenna_bad.gds
	@if $(PYTHON_EXE) flow/antenna_strict.py build/antenna_strict/bad/antenna_bad.gds --topcell antenna_bad \
	    --out build/antenna_strict/bad > build/antenna_strict/bad.log 2>&1; then \
	  echo "antenna-strict passed the bad input tests/cases/antenna_bad.py"; exit 1; \
	elif ! grep -q "^Ant.b_Metal4 *1$$" build/antenna_strict/bad.log; then \
	  echo "antenna-strict failed on tests/cases/antenna_bad.py without an Ant.b_Metal4 marker"; exit 1; \
	else \
	  echo "antenna-strict on tests/cases/antenna_bad.py: Ant.b_Metal4 on the gate whose diode only Metal5 joins, as it must"; \
	fi

# The kit's rule TM2.bR through the project's own deck, which sign-off also runs (its deck
# section, item own/topmetal2_wide/TM2.bR): alone on the sealed GDS in about a minute, and on a
# generated GDS of six cases, of which it must mark exactly the two that break the rule
.PHONY: topmetal2-wide topmetal2-wide-bad

TOPMETAL2_GDS ?= $(SEALED_GDS)
TOPMETAL2_TOP ?= evp_chip

topmetal2-wide:
	@mkdir -p build/topmetal2_wide
	klayout -b -r flow/topmetal2_wide.drc -rd input=$(abspath $(TOPMETAL2_GDS)) -rd top_cell=$(TOPMETAL2_TOP) \
	  -rd report=$(abspath build/topmetal2_wide/$(TOPMETAL2_TOP).lyrdb) > build/topmetal2_wide/$(TOPMETAL2_TOP).log 2>&1
	@grep -q "<items>" build/topmetal2_wide/$(TOPMETAL2_TOP).lyrdb || { echo "no marker list in build/topmetal2_wide/$(TOPMETAL2_TOP).lyrdb"; exit 1; }
	@count=$$(grep -c "<category>'TM2.bR'</category>" build/topmetal2_wide/$(TOPMETAL2_TOP).lyrdb); \
	if [ "$$count" != 0 ]; then echo "FAIL TM2.bR: $$count markers in build/topmetal2_wide/$(TOPMETAL2_TOP).lyrdb"; exit 1; fi; \
	echo "PASS TM2.bR: no marker on $(TOPMETAL2_GDS)"

topmetal2-wide-bad:
	@mkdir -p build/topmetal2_wide
	@$(PYTHON_EXE) tests/cases/topmetal2_close_rails.py build/topmetal2_wide/close_rails.gds
	@if $(MAKE) --no-print-directory topmetal2-wide TOPMETAL2_GDS=build/topmetal2_wide/close_rails.gds \
	    TOPMETAL2_TOP=topmetal2_close_rails > build/topmetal2_wide/bad.log 2>&1; then \
	  echo "topmetal2-wide passed the bad input tests/cases/topmetal2_close_rails.py"; exit 1; \
	elif ! grep -q "FAIL TM2.bR: 2 markers" build/topmetal2_wide/bad.log; then \
	  echo "topmetal2-wide failed on tests/cases/topmetal2_close_rails.py without exactly two TM2.bR markers"; exit 1; \
	else \
	  echo "topmetal2-wide on tests/cases/topmetal2_close_rails.py: TM2.bR on the two cases that break it, as it must"; \
	fi

# routed cell area and the core and die that 56% utilization gives
.PHONY: area-report

AREA_ODB ?= $(RESULTS)/6_final.odb

area-report:
	AREA_ODB=$(AREA_ODB) $(OPENROAD) -no_init -no_splash -exit flow/area_report.tcl

# logic cells, registers and area per unit from a synthesis with the hierarchy kept, beside the
# flow's flat netlist. Only the yosys netlists are built, and yosys takes one thread whatever
# NUM_CORES says.
.PHONY: unit-report

UNIT_VARIANT = units
UNIT_RESULTS = $(WORK)/results/ihp-sg13g2/evp_chip/$(UNIT_VARIANT)
UNIT_STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
UNIT_SRAM_LIBS = $(foreach sram,1P_512x64 2P_512x32 1P_256x64, \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_$(sram)_c2_bm_bist_typ_1p20V_25C.lib)
UNIT_PAD_LIB = $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
UNIT_READ = $(foreach lib,$(UNIT_STDCELL_LIB) $(UNIT_SRAM_LIBS) $(UNIT_PAD_LIB),read_liberty -lib $(lib);)

unit-report:
	$(ORFS) $(RESULTS)/1_2_yosys.v
	$(ORFS) FLOW_VARIANT=$(UNIT_VARIANT) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 $(UNIT_RESULTS)/1_2_yosys.v
	yosys -q -p "$(UNIT_READ) read_verilog $(RESULTS)/1_2_yosys.v; hierarchy -check -top evp_chip; write_json $(UNIT_RESULTS)/flat.json"
	yosys -q -p "$(UNIT_READ) read_verilog $(UNIT_RESULTS)/1_2_yosys.v; hierarchy -check -top evp_chip; write_json $(UNIT_RESULTS)/hierarchical.json"
	$(PYTHON_EXE) flow/unit_report.py $(UNIT_RESULTS)/hierarchical.json $(UNIT_RESULTS)/flat.json \
	  --stdcells $(UNIT_STDCELL_LIB) --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --srams $(UNIT_SRAM_LIBS) --pads $(UNIT_PAD_LIB) --output $(UNIT_RESULTS)/unit_report.rst

# lead table and bond wires against the final database, and the bonding diagram in runs/
.PHONY: check-bonding check-bonding-bad bonding-diagram

BONDING_DB ?= $(RESULTS)/6_final.odb
BONDING_DUMP ?= $(BONDING_DB:.odb=.pads)
BONDING_CAPTION ?= bond pads from $(notdir $(BONDING_DB)), variant $(VARIANT)

$(BONDING_DUMP): $(BONDING_DB) flow/bonding_dump.tcl
	BONDING_DB=$(BONDING_DB) BONDING_DUMP=$@ $(OPENROAD) -no_init -no_splash -exit flow/bonding_dump.tcl

check-bonding: $(BONDING_DUMP)
	python3 flow/check_bonding.py --pads doc/pads.rst --dump $(BONDING_DUMP)

bonding-diagram: $(BONDING_DUMP)
	$(PYTHON_EXE) flow/bonding_diagram.py --pads doc/pads.rst --dump $(BONDING_DUMP) \
	  --out runs/bonding_diagram.png --caption "$(BONDING_CAPTION)"

check-bonding-bad: $(BONDING_DUMP)
	@mkdir -p build/bonding
	@sed -f tests/cases/bonding_pads_swapped.sed doc/pads.rst > build/bonding/pads_swapped.rst
	@$(call bonding_failure,bonding_pads_swapped.sed,build/bonding/pads_swapped.rst,$(BONDING_DUMP),FAIL pad order)
	@sed -f tests/cases/bonding_large_body.sed doc/pads.rst > build/bonding/large_body.rst
	@$(call bonding_failure,bonding_large_body.sed,build/bonding/large_body.rst,$(BONDING_DUMP),FAIL wire length)
	@sed -f tests/cases/bonding_small_body.sed doc/pads.rst > build/bonding/small_body.rst
	@$(call bonding_failure,bonding_small_body.sed,build/bonding/small_body.rst,$(BONDING_DUMP),FAIL wire angle)
	@awk -f tests/cases/bonding_crowded_pads.awk $(BONDING_DUMP) > build/bonding/crowded_pads.pads
	@$(call bonding_failure,bonding_crowded_pads.awk,doc/pads.rst,build/bonding/crowded_pads.pads,FAIL wire pitch)

bonding_failure = if python3 flow/check_bonding.py --pads $(2) --dump $(3) > build/bonding/$(1).log 2>&1; then \
	  echo "check-bonding passed the bad input tests/cases/$(1)"; exit 1; \
	elif ! grep -q "$(4)" build/bonding/$(1).log; then \
	  echo "check-bonding failed on tests/cases/$(1) without '$(4)'"; exit 1; \
	else \
	  echo "check-bonding on tests/cases/$(1): $(4), as it must"; \
	fi

# hand-off views for chip integration, from the final database and the SPEF of a sign-off run
.PHONY: views views-update views-check views-check-bad

VIEWS ?= build/views
VIEW_WORK ?= build/views_work
VIEW_ODB ?= $(RESULTS)/6_final.odb
VIEW_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift capture
VIEW_TEXT = evp_chip.lef $(VIEW_CORNERS:%=evp_chip_%.lib) $(VIEW_MODES:%=evp_chip_%.sdc)

# each corner's cells, pads and SRAMs, as sign-off reads them
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one, as sign-off does.
VIEW_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
view_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach sram,$(VIEW_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_$(3).lib)
VIEW_LIBS_slow_1p08V_125C = $(call view_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
VIEW_LIBS_typ_1p20V_25C = $(call view_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
VIEW_LIBS_fast_1p32V_m40C = $(call view_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

views:
	test -f $(VIEW_ODB)
	test -f $(SEALED_GDS)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(VIEW_WORK)
	cp $(SEALED_GDS) $(VIEWS)/evp_chip.gds
	python3 flow/views_sdc.py $(SIGNOFF_CONFIG) $(VIEWS)
	VIEW_ODB=$(VIEW_ODB) VIEW_LEF=$(VIEWS)/evp_chip.lef $(OPENROAD) -no_init -no_splash -exit flow/views_lef.tcl
	VIEW_ODB=$(VIEW_ODB) VIEW_NETLIST=$(VIEWS)/evp_chip.v VIEW_PHYSICAL_NETLIST=$(VIEWS)/evp_chip_physical.v \
	  $(OPENROAD) -no_init -no_splash -exit flow/views_netlist.tcl
	for corner in $(VIEW_CORNERS); do cp $(VIEW_SPEF_DIR)/$$corner.spef $(VIEWS)/evp_chip_$$corner.spef || exit 1; done
	$(MAKE) --no-print-directory -j3 $(VIEW_CORNERS:%=view-model-%)
	cd $(VIEWS) && files=$$(LC_ALL=C ls) && sha256sum $$files > SHA256SUMS && stat -c '%s %n' $$files > SIZES
	cat $(VIEWS)/SIZES

# one corner a session, with only that corner's Liberty and SPEF
view-model-%:
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEWS)/evp_chip_$*.spef \
	  VIEW_SDC=$(VIEWS)/evp_chip_func.sdc VIEW_LIB=$(VIEWS)/evp_chip_$*.lib \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/views_model.tcl > $(VIEW_WORK)/model_$*.log 2>&1; \
	  status=$$?; grep "^views:" $(VIEW_WORK)/model_$*.log; exit $$status

# the committed copies, which sign-off's rebuilt check compares with each new build
views-update:
	mkdir -p views
	cd $(VIEWS) && cp $(VIEW_TEXT) $(CURDIR)/views/

# LEF and Liberty read back by OpenROAD, then the netlist with each corner's SPEF in the functional
# mode and with the slow corner's in the test modes by OpenSTA
VIEW_READS = $(VIEW_CORNERS:%=%.func) slow_1p08V_125C.shift slow_1p08V_125C.capture

views-check:
	@mkdir -p $(VIEW_WORK)
	VIEW_DIR=$(VIEWS) VIEW_TECH_LEF=$(PLATFORM_LEF)/sg13g2_tech.lef VIEW_CORNERS="$(VIEW_CORNERS)" \
	  $(OPENROAD) -no_init -no_splash -exit flow/views_check.tcl
	$(MAKE) --no-print-directory -k -j3 $(VIEW_READS:%=view-read-%)

view-read-%:
	@corner=$(basename $*); mode=$(subst .,,$(suffix $*)); \
	VIEW_LIBS="$(VIEW_LIBS_$(basename $*))" VIEW_NETLIST=$(VIEWS)/evp_chip.v VIEW_SPEF=$(VIEWS)/evp_chip_$$corner.spef \
	  VIEW_SDC=$(VIEWS)/evp_chip_$$mode.sdc sta -no_init -no_splash -exit flow/views_check_sta.tcl \
	  > $(VIEW_WORK)/read_$*.log 2>&1; \
	status=$$?; echo "$$corner, mode $$mode:"; grep "^pass\|^FAIL\|^views-check" $(VIEW_WORK)/read_$*.log; \
	if [ $$status -ne 0 ] || grep -q "^FAIL" $(VIEW_WORK)/read_$*.log; then exit 1; fi

# a LEF pin cut from its bond pad must fail the read-back
views-check-bad:
	@rm -rf $(VIEW_WORK)/bad
	@mkdir -p $(VIEW_WORK)/bad
	@cd $(VIEWS) && cp evp_chip.lef $(VIEW_CORNERS:%=evp_chip_%.lib) $(CURDIR)/$(VIEW_WORK)/bad/
	@sed -i -f tests/cases/views_pin_cut.sed $(VIEW_WORK)/bad/evp_chip.lef
	@if VIEW_DIR=$(VIEW_WORK)/bad VIEW_TECH_LEF=$(PLATFORM_LEF)/sg13g2_tech.lef VIEW_CORNERS="$(VIEW_CORNERS)" \
	    $(OPENROAD) -no_init -no_splash -exit flow/views_check.tcl > $(VIEW_WORK)/bad/check.log 2>&1; then \
	  echo "views-check passed the bad input tests/cases/views_pin_cut.sed"; exit 1; \
	elif ! grep -q "FAIL lef bond pads .*eo_valid" $(VIEW_WORK)/bad/check.log; then \
	  echo "views-check failed on tests/cases/views_pin_cut.sed without eo_valid off its bond pad"; exit 1; \
	else \
	  echo "views-check on tests/cases/views_pin_cut.sed: eo_valid has no bond pad, as it must"; \
	fi

# full pass: every stage to the sealed GDS, the sign-off run in every mode and corner with its
# record, then the project's own checks on the same database. Each runs even when an earlier one
# fails. The checks that read only the final database and GDS run beside sign-off, each group in
# its own log that is shown when it ends; the stricter antenna deck, the longest, has a group of
# its own. The checks that read sign-off's extraction or IR run after it.
.PHONY: signoff

SIGNOFF_OUT = build/signoff/evp_chip-$(VARIANT)
SIGNOFF_LOGS = build/signoff_checks
OWN_BESIDE = "check-floorplan CHECK_ODB=$(RESULTS)/6_final.odb" \
  "scan-shift SCAN_SOURCE=$(RESULTS)/6_final.odb" \
  "four-state FOUR_STATE_DB=$(RESULTS)/6_final.odb" \
  check-bonding \
  check-floorplan-bad clock-report-bad scan-shift-bad four-state-bad antenna-strict-bad check-bonding-bad \
  topmetal2-wide-bad
OWN_AFTER = "clock-report CLOCK_STAGE=6_final SPEF_DIR=$(SIGNOFF_OUT)/parasitics" \
  "current-density IR_DIR=$(SIGNOFF_OUT)/ir" \
  views-check current-density-bad views-check-bad
own_checks = for check in $(1); do \
	  $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done

# The whole run records its figures in runs/signoff.csv. A release runs it with the release bars
# instead (make signoff SIGNOFF_RUN=--release): nothing may be open, and the figures are held to
# the committed record rather than written.
SIGNOFF_RUN ?= --record

# The views are built from sign-off's own extraction before the whole run, whose rebuilt check
# compares them with the committed ones. Every run empties its out folder, so the extraction has
# one of its own.
signoff: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory sealed-gds
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	@( $(MAKE) --no-print-directory antenna-strict || { echo "make signoff: antenna-strict failed"; exit 1; } ) \
	  > $(SIGNOFF_LOGS)/antenna.log 2>&1 & antenna=$$!; \
	( status=0; $(call own_checks,$(OWN_BESIDE)); exit $$status ) > $(SIGNOFF_LOGS)/beside.log 2>&1 & beside=$$!; \
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(NUM_CORES) --only parasitics --out $(SIGNOFF_OUT)-extract || status=1; \
	$(MAKE) --no-print-directory views VIEW_SPEF_DIR=$(SIGNOFF_OUT)-extract/parasitics || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(NUM_CORES) $(SIGNOFF_RUN) --out $(SIGNOFF_OUT) || status=1; \
	$(call own_checks,$(OWN_AFTER)); \
	wait $$beside || status=1; echo "== checks beside sign-off"; cat $(SIGNOFF_LOGS)/beside.log; \
	wait $$antenna || status=1; echo "== stricter antenna deck"; cat $(SIGNOFF_LOGS)/antenna.log; \
	echo "make signoff: status $$status"; exit $$status

clean-flow:
	rm -rf $(WORK)/*/ihp-sg13g2/evp_chip/$(VARIANT)

# excerpts of the clock, timing and IR reports for chip integration, from the final database and
# the last sign-off run
.PHONY: release-reports release-reports-bad

REPORT_DIR ?= runs/release
RELEASE_RUN ?= commit $(shell git rev-parse --short HEAD)
RELEASE_WORK ?= build/release_reports
RELEASE_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
RELEASE_SESSIONS = $(foreach corner,$(RELEASE_CORNERS),$(RELEASE_WORK)/$(corner)/facts.tsv)
RELEASE_CLOCK = $(RELEASE_WORK)/clock_slow.log $(RELEASE_WORK)/clock_fast.log
RELEASE = python3 flow/release_reports.py --run "$(RELEASE_RUN)" --signoff-out $(SIGNOFF_OUT) \
  --database $(RESULTS)/6_final.odb \
  --command 'make release-reports REPORT_DIR=$(REPORT_DIR) RESULTS=$(RESULTS) SIGNOFF_OUT=$(SIGNOFF_OUT) RELEASE_RUN="$(RELEASE_RUN)"'

release-reports: $(RELEASE_CLOCK) $(RELEASE_SESSIONS)
	test -f $(SIGNOFF_OUT)/report.json
	mkdir -p $(REPORT_DIR)
	$(MAKE) --no-print-directory current-density IR_DIR=$(SIGNOFF_OUT)/ir > $(RELEASE_WORK)/current_density.log; \
	  status=$$?; cat $(RELEASE_WORK)/current_density.log; exit $$status
	$(PYTHON_EXE) flow/ir_picture.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(REPORT_DIR)/ir_drop_vdd.png --nominal 1.2 \
	  --report $(SIGNOFF_OUT)/report.json > $(RELEASE_WORK)/ir_vdd.log; status=$$?; cat $(RELEASE_WORK)/ir_vdd.log; exit $$status
	$(PYTHON_EXE) flow/ir_picture.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(REPORT_DIR)/ir_drop_vss.png --nominal 0 \
	  --report $(SIGNOFF_OUT)/report.json > $(RELEASE_WORK)/ir_vss.log; status=$$?; cat $(RELEASE_WORK)/ir_vss.log; exit $$status
	$(RELEASE) clock --logs $(RELEASE_CLOCK) --out $(REPORT_DIR)/clock.rst
	$(RELEASE) timing --sessions $(RELEASE_WORK) --out $(REPORT_DIR)/timing.rst
	$(RELEASE) ir --pictures $(RELEASE_WORK)/ir_vdd.log $(RELEASE_WORK)/ir_vss.log \
	  --images $(REPORT_DIR)/ir_drop_vdd.png $(REPORT_DIR)/ir_drop_vss.png \
	  --current $(RELEASE_WORK)/current_density.log --out $(REPORT_DIR)/ir.rst

# the clock tree report at both corners, with its structure
$(RELEASE_CLOCK) &: $(RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
  $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef flow/clock_tree_report.tcl
	CLOCK_ODB=$< $(MAKE) --no-print-directory clock-report CLOCK_STAGE=6_final SPEF_DIR=$(SIGNOFF_OUT)/parasitics
	mkdir -p $(RELEASE_WORK)
	cp $(LOGS)/clock_6_final_slow.log $(RELEASE_WORK)/clock_slow.log
	cp $(LOGS)/clock_6_final_fast.log $(RELEASE_WORK)/clock_fast.log

# one timing session a corner
# The figures do not depend on the thread count, so each session takes two.
$(RELEASE_WORK)/%/facts.tsv: $(RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics/%.spef flow/release_timing.tcl
	RELEASE_CORNER=$(firstword $(subst _, ,$*)) RELEASE_ODB=$< RELEASE_SPEF=$(word 2,$^) RELEASE_TIMING=$(@D) \
	  $(ORFS) NUM_CORES=2 run RUN_SCRIPT=flow/release_timing.tcl RUN_LOG_NAME_STEM=release_timing_$*

# a sign-off report without its slack check must stop the timing excerpt
release-reports-bad:
	@mkdir -p build/release_reports
	@rm -f build/release_reports/no_slack.rst
	@if python3 flow/release_reports.py timing --run "bad input" --command "make release-reports-bad" \
	    --signoff-out tests/cases/release_no_slack --database none --sessions build/release_reports \
	    --out build/release_reports/no_slack.rst > build/release_reports/no_slack.log 2>&1; then \
	  echo "release-reports passed the bad input tests/cases/release_no_slack"; exit 1; \
	elif ! grep -q "has no slack check" build/release_reports/no_slack.log || test -f build/release_reports/no_slack.rst; then \
	  echo "release-reports failed on tests/cases/release_no_slack without 'has no slack check', or wrote the excerpt"; exit 1; \
	else \
	  echo "release-reports on tests/cases/release_no_slack: no slack check, as it must"; \
	fi

# the release record in runs/, from the log of a make signoff run, its sign-off report and views
.PHONY: release-record release-record-bad

RELEASE_NAME ?= 1.0
RELEASE_COMMIT ?= $(shell git rev-parse --short HEAD)
RELEASE_LOG ?= build/signoff.log
RELEASE_RECORD ?= runs/release_1_0/record.rst

release-record:
	python3 flow/release_record.py --release "$(RELEASE_NAME)" --commit $(RELEASE_COMMIT) \
	  --start "$(RELEASE_START)" --end "$(RELEASE_END)" --status "$(RELEASE_STATUS)" --threads $(NUM_CORES) \
	  --command "make signoff SIGNOFF_RUN=--release" --log $(RELEASE_LOG) --report $(SIGNOFF_OUT)/report.json \
	  --views $(VIEWS) --out $(RELEASE_RECORD)

# a log that ends before the sign-off verdict must stop the record
release-record-bad:
	@mkdir -p build/release_record
	@rm -f build/release_record/no_verdict.rst
	@if python3 flow/release_record.py --release bad --commit none --start none --end none --threads 0 \
	    --command "make release-record-bad" --status 1 --log tests/cases/release_no_verdict/signoff.log \
	    --report tests/cases/release_no_verdict/report.json --views tests/cases/release_no_verdict \
	    --out build/release_record/no_verdict.rst > build/release_record/no_verdict.log 2>&1; then \
	  echo "release-record passed the bad input tests/cases/release_no_verdict"; exit 1; \
	elif ! grep -q "no SIGNOFF verdict line" build/release_record/no_verdict.log || test -f build/release_record/no_verdict.rst; then \
	  echo "release-record failed on tests/cases/release_no_verdict without 'no SIGNOFF verdict line', or wrote the record"; exit 1; \
	else \
	  echo "release-record on tests/cases/release_no_verdict: no SIGNOFF verdict line, as it must"; \
	fi
