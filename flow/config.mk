# Rhodesite-VCE flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = rhodesite_vce
export DESIGN_NICKNAME = rhodesite_vce
export PLATFORM = ihp-sg13g2
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_FILES = $(abspath $(RTL_FILES))
# The flow reads the functional constraints with scan_en left free (see flow.sdc); sign-off reads
# func.sdc and shift.sdc as they stand.
export FUNC_SDC = $(FLOW_DIR)/constraints/func.sdc
export SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export SKIP_REPORT_METRICS = 1

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Corners
# Synthesis maps against the slow corner, which sets the clock.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth.tcl
# ABC maps for 6.5 ns, so that wires, scan flops and the derates still fit in the 8.695 ns period.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 6500
export SYNTH_HIERARCHICAL = 0

# Floorplan
# The flow draws a first outline from utilization and aspect ratio, and the floorplan script draws
# it again from the same two settings once the synthesis buffers are gone.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.714
export CORE_MARGIN = 10
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export MACRO_PLACE_HALO = 20 20
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/metal_rev_ties.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# Placement
# Timing-driven placement stays off, because it starts by removing every buffer, the scan control
# buffers among them. The repair ahead of detailed placement mends the long paths instead.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/io.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/place_setup.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/pin_registers.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
export PLACE_REPAIR ?= 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_report.tcl
# The placement repair holds every slew to 40% of the Liberty limit (2.5 ns), 1.0 ns. Without the
# margin, 665 output pins stood over 1.0 ns after the clock tree (run rc_1_3), and the worst routed
# paths of rc_1_3 and rc_1_4 (table_grant to the mac_array stores' read enables) ran through gates
# at up to 2.3 ns of slew, which routing made 2.1 to 2.8 ns slower than the clock stage's estimate.
# With it, 5 pins stood over 1.0 ns, those paths gained 0.9 to 2.4 ns, and setup on global-route
# parasitics went from -0.041 to +0.087 ns (trial pl1, on rc_1_3's floorplan).
export SLEW_MARGIN = 60

# Clock tree and routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Clock tree
# Liberty limits every clock buffer to a fanout of 8, so leaf clusters stay at 8 sinks. A
# sg13g2_buf_16 drives 400 um of tree wire at the slow corner with its delay still mostly its own.
# Repeaters every 100 um added about 0.35 ns of insertion delay to the core tree against 200 um, and
# 400 um took the core tree below its mux from 2.148 to 2.005 ns and conv_clk's from 1.830 to
# 1.753 ns at the clock stage, with setup on global-route parasitics +0.081 against +0.060 ns and
# no overflow (trial t1 against run rc_1_5).
# The tree builder's latency balancing is off (-no_insertion_delay): it padded every branch up to
# the deepest with chains of sg13g2_buf_16, 230 to 342 of them, for a core tree of 3.6 to 4.2 ns
# below its mux against 2.3 ns without. The clock stage balances the branches at their roots.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 400
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -no_insertion_delay \
                  -buf_list sg13g2_buf_16 -root_buf sg13g2_buf_16
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts.tcl
# The port budgets count from the clock pins with the tree propagated, so the repair after the tree
# runs from the hook, once the constraints have been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export SKIP_LAST_GASP = 1

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_report.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# The repair on global-route parasitics is left out. With both corners loaded it repaired the worst
# hold over both corners, mostly slow-corner misses between gated branches, and its 870 hold fixes
# left global routing congested (GRT-0116). The ECO stage repairs each corner on extracted wires.
export ROUTE_REPAIR ?= 0
export SKIP_INCREMENTAL_REPAIR = $(if $(filter 0,$(ROUTE_REPAIR)),1,0)

# Detailed route
# The decap goes in ahead of the router, which then routes around its Metal1, and it is locked so
# that the ECO stage keeps it. The fill step after routing places fill cells only.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/decap.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
