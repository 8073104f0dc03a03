# design
export DESIGN_NAME = evp_chip
export DESIGN_NICKNAME = evp_chip
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/flow.sdc
export FLOW_SDC = constraints/flow.sdc

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# kit views of the SRAMs and pads
# The platform's own pad views are switched off, because sign-off times the pads with the kit's Liberty.
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef) \
                         $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
                         $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds) \
                        $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
                        $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) \
                              $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib) \
                             $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
# Output ports join the pad pins by plain assigns, which must not become buffers.
export SYNTH_INSBUF = 0
export DONT_BUFFER_PORTS = 1

# floorplan
# The outline is the one fixed at RTL freeze: routed cells and SRAMs at 56% of a square core. The
# synthesis stage still writes its own estimate from the netlist's area to size.mk, which is not read.
export POST_SYNTH_TCL = flow/size.tcl
export SIZE_FILE = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/size.mk
export DIE_AREA = 0 0 3054.24 3054.24
export CORE_AREA = 362.88 362.88 2691.36 2691.36
export FOOTPRINT_TCL = flow/pad_ring.tcl
export POST_FLOORPLAN_TCL = flow/post_floorplan.tcl
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export PDN_TCL = flow/pdn.tcl
# A tie or a diode fixed beside every SRAM signal input before global placement
# (flow/sram_pin_cells.tcl)
export POST_PDN_TCL = flow/post_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export CORE_UTIL_TARGET = 56
# The clock tree, hold buffers, repair after routing and antenna diodes add about 4 points (0.225 mm2
# from placement to the repaired route in v13), so the placed design is held to 52%.
export PLACED_UTIL_TARGET = 52
export RING_MARGIN = 362.88
export MACRO_HALO = 10
export EDGE_STRIP = 40
export CHANNEL_HEIGHT = 90
export FRONT_END_GAP = 120
export CLOCK_GAP = 100

# placement
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
export POST_RESIZE_TCL = flow/supply.tcl
export POST_DETAIL_PLACE_TCL = flow/supply.tcl
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# clock tree
# Repeaters every 200 um halve the trunk's levels. CTS_ARGS replaces the separate settings, so
# the fanout limit of 8 is given again here.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/cts_prepare.tcl
export POST_CTS_TCL = flow/cts_post.tcl

# route and finish
# Metal2 and Metal3 get less of their capacity in global routing than in placement, which moves
# long wires up and leaves the lower layers to pin access in detailed routing.
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
# The repair on global-route parasitics runs at the end of flow/global_route.tcl, on a route of its
# own, and the stage's route that follows is a whole one (flow/global_route_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
# Repair after detailed routing, on the extracted wires: clock skew and clock pin slew, setup by
# sizing and hold, then the changed nets routed again.
export POST_DETAIL_ROUTE_TCL = flow/eco.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# closure variants
# The signed-off flow is variant base. Variant c1 carries the closure changes of the runs records
# Causes of the routed timing gap, Clock tree spread on the f2 placement, The early clk_half branch
# and the clock wire estimate (variant f5) and Antenna diodes at gates near the limit (variant f5g):
# wire estimates fitted to extraction, the ADC inputs' setup to clk_core dropped in the repair after
# the tree, the re-tap step that keeps a pin's own net, the clk_half wire cut into repeater stages,
# a buffer on the half-rate mux select and diodes at the SRAM signal inputs before global route,
# new repair cells legalized before each setup repair after routing, and a diode at every gate near
# an antenna limit at the end of the repair. Each script tests CLOSURE_FLOW. Base now also runs the
# last two, the legalization and the near-limit diodes, and every variant has the SRAM pin cells
# of the floorplan in place of the SRAM input diodes.
ifneq ($(filter c1 c2,$(FLOW_VARIANT)),)
export LAYER_PARASITICS_FILE = flow/wire_rc.tcl
export CLOSURE_FLOW = 1
endif
# Variant c2 is c1 with every net, clock and signal, allowed up to TopMetal1 in global and detailed
# routing (runs record Clock nets on TopMetal1 (variant f6)). TopMetal1 is vertical, lies above the
# SRAMs and carries only the grid's straps, so a net between two channels of an SRAM stack can
# cross it instead of leaving the stack at its side. The plan keeps signals to Metal5, so the
# floorplan check fails this variant on its signal layers until the plan is changed.
ifeq ($(FLOW_VARIANT),c2)
export MAX_ROUTING_LAYER = TopMetal1
endif
