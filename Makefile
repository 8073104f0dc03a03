FLOW_HOME ?= $(error FLOW_HOME must point to the OpenROAD-flow-scripts flow folder)
OPENROAD ?= openroad
PYTHON_EXE ?= python3
VARIANT ?= base
NUM_CORES ?= 8
WORK = build/orfs
RESULTS = $(WORK)/results/ihp-sg13g2/evp_chip/$(VARIANT)
LOGS = $(WORK)/logs/ihp-sg13g2/evp_chip/$(VARIANT)

# The platform appends to DONT_USE_CELLS, so the list is given on the command line. It keeps
# sg13g2_slgcp_1 usable (the clock gate wrapper instantiates it) and bars every pad cell from ABC.
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

CHECK = RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) $(OPENROAD) -no_init -no_splash -exit

.PHONY: ci bench early picture pad-list synth floorplan place cts grt route clock-report final gds ci-flow report-timing check-floorplan check-floorplan-bad clean-flow

# the test command that CI runs
SIGNOFF_CONFIG = signoff/evp_chip.toml

ci: bench ci-flow early check-floorplan check-floorplan-bad

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb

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

final:
	$(ORFS) finish

gds: final

# through global placement, then the layout checks and each mode's constraints
MODES = flow func shift capture

ci-flow:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	@for mode in $(MODES); do \
	  CI_SDC=constraints/$$mode.sdc $(ORFS) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$$mode || exit 1; \
	done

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

clock-report:
	@status=0; for corner in slow fast; do CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner \
	  $(ORFS) run RUN_SCRIPT=flow/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)_$$corner || status=1; \
	done; exit $$status

# each bad input must fail its own check
check-floorplan-bad:
	@$(call expect_failure,CHECK_SETTINGS=tests/cases/wrong_layer.mk,FAIL signal layers)
	@$(call expect_failure,CHECK_PREPARE=tests/cases/rotated_macro.tcl,FAIL macro orientation)
	@$(call expect_failure,CHECK_PREPARE=tests/cases/scan_out_on_wrong_pad.tcl,FAIL scan chain ends)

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

clean-flow:
	rm -rf $(WORK)/*/ihp-sg13g2/evp_chip/$(VARIANT)
