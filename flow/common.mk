# Layout settings of both levels

export PLATFORM = ihp-sg13g2
export PROJECT_FLOW_DIR := $(PROJECT_ROOT)/flow

# Netlist and constraints
# Synthesis runs ahead of the stock flow, which takes its netlist and the flow's constraints as they are.
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(LEVEL_BUILD)/synth/$(DESIGN_NAME).sdc

# Corners
# Repair sees the slow and the fast corner, each with its macros' views.
export CORNERS = slow fast
export STDCELL_LIB_DIR = $(PLATFORM_DIR)/lib
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
export MAKE_TRACKS = $(PROJECT_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW_DIR)/floorplan.tcl
export MIN_ROUTING_LAYER = Metal2

# Scan
# Flip-flops become scan flip-flops before the power grid, and are stitched by location after the first
# global placement.
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/global_place.tcl
export SCAN_MAX_FLOPS = 1200
export SCAN_STRIP_HEIGHT = 40
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1

# Placement
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Repair
# Hold into the SRAMs needs a margin; the IHP SRAMs ask up to 1.4 ns of hold at the slow corner. Routed wires
# read slower than global routes, so slew is repaired 35% and capacitance 20% under its limit.
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 35
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100

# Macro keep-outs
# The floorplan script places every macro and draws its own halos and pin channels, so the macro placer adds none.
export MACRO_PLACE_HALO = 0 0

# Clock tree
# IHP's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks. The tree builder spends
# skew on timing unless it is bounded: 0.25 ns leaves 0.05 ns of the level's 0.3 ns for routing. A slew aim of
# 0.20 ns at the slow corner keeps clock pins near 130 ps at the typical one, under sign-off's 150 ps. Its own
# non-default rules stay off, since the trunk rule is given after repair.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25 -max_slew 0.20 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# Fill
# Fill cells alone: the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
