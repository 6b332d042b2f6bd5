# acq_part layout settings

export DESIGN_NAME = acq_part
export DESIGN_NICKNAME = acq_part
include $(PROJECT_ROOT)/flow/common.mk

# Memories
export SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export MACRO_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export MACRO_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Outline
# Sized from the first synthesis for 52% of the core at the start (634,000 um2 of cells and SRAMs), with the
# planned 1.2:1 shape: 1,235 x 1,026 um on the 0.48 um site and 0.42 um track grid, 265 rows of 3.78 um.
export DIE_AREA = 0 0 1235.04 1026.06
export CORE_AREA = 10.08 11.34 1224.96 1013.04
export SEGMENT_BUFFER_PORTS = ss_data

# Layers
# Signals may use Metal2 to TopMetal1; TopMetal1 also carries the supply straps that are the partition's pins.
export MAX_ROUTING_LAYER = TopMetal1
export PDN_TCL = $(PROJECT_FLOW_DIR)/acq_part/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60

# Spare cells
# Groups of spares for metal-only fixes, added after global placement (flow/spare_cells.tcl): the level's most used
# cells of each kind a fix needs, and its scan flip-flop. Tiles of at most 200 um keep every cell within 150 um of
# a group (doc/plan.rst, Spare cells).
export SPARE_CELLS = sg13g2_inv_1:2 sg13g2_buf_2:1 sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_a21oi_1:1 sg13g2_a22oi_1:1 \
	sg13g2_o21ai_1:2 sg13g2_mux2_1:1 sg13g2_xnor2_1:1
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_TIE = sg13g2_tielo
export SPARE_PITCH = 200

# Scan
export SCAN_CHAIN_PORTS = 0 1 2 3

# Core reset tree
# After global placement the core reset gets a buffer tree of its own, at most 8 loads a net (the fanout limit),
# each buffer the weakest of the list that meets the slew aim at its loads. The aim is a third of the data
# transition limit, because repair leaves the tree alone and the routed wires read slower than the estimate.
# The trunk from the synchronizer to the tree's root runs in spans of at most 350 um, each driven by a
# strength-8 buffer, so that no neighbour can couple a pulse onto it.
export RESET_TREE_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export RESET_TREE_MAX_FANOUT = 8
export RESET_TREE_MAX_SLEW = 0.3
export RESET_TREE_SPAN = 350
export RESET_TREE_TRUNK_BUFFER = sg13g2_buf_8

# Clock trunks
# The router holds the trunk nets to Metal4 and Metal5 by net; without that one trunk into a clock gate took
# 1,128 um of TopMetal1 across the SRAM column (run part-12).
export CLOCK_TRUNK_LAYERS = Metal4-Metal5

# SRAM clocks
# One sg13g2_buf_4 a round in front of each SRAM clock pin until it leads the earliest register by 0.05 ns or less.
export SRAM_CLOCK_DELAY = sg13g2_buf_4
export SRAM_CLOCK_LEAD = 0.05

# Clock pin
# A strength-8 buffer beside the clock pin drives the trunk to the root of the tree.
export CLOCK_PORT_BUFFER = sg13g2_buf_8

# ECO on the routed database
# Hold into the SRAMs came out at +0.012 ns at sign-off's fast corner (run part-13), where the flow had aimed at
# 0.1 ns on estimated wires; hold, slew and capacitance are repaired once more on extracted wires before the fill.
export PRE_FILLCELL_TCL = $(PROJECT_FLOW_DIR)/eco.tcl
