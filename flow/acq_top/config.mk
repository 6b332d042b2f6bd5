# acq_top layout settings

export DESIGN_NAME = acq_top
export DESIGN_NICKNAME = acq_top
include $(PROJECT_ROOT)/flow/common.mk

# Memories and partitions
# The partition stands as a macro, from the LEF and Liberty views of its routed database.
export SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
export PARTITION_VIEWS = $(PROJECT_ROOT)/build/flow/acq_part/abstract
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(PARTITION_VIEWS)/acq_part.lef
export PARTITION_LAYOUT = $(PROJECT_ROOT)/build/flow/acq_part/orfs/results/ihp-sg13g2/acq_part/base
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds $(PARTITION_LAYOUT)/6_final.gds
export MACRO_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/acq_part_slow.lib
export MACRO_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/acq_part_fast.lib

# Outline
# Two partitions of 1,235 x 1,026 um a side of a 919 um spine, a 29.4 um channel and about 20 um all round:
# 3,430 x 2,121 um (1.62:1). The core's rows start on the 3.78 um row grid.
export DIE_AREA = 0 0 3429.6 2121.0
export CORE_AREA = 20.16 18.9 3409.44 2101.68
export CHANNEL_HEIGHT = 29.4
export CORRIDOR_WIDTH = 75
export STAGE_BAND_HEIGHT = 150

# Layers
# Signals may use TopMetal2, the only layer free over the partitions; TopMetal1 and TopMetal2 carry power.
export MAX_ROUTING_LAYER = TopMetal2
export PDN_TCL = $(PROJECT_FLOW_DIR)/acq_top/pdn.tcl

# Placement
# 0.60 keeps the logic near the snapshot SRAMs' pin channels; with the SRAMs stacked, 0.45 spread it so far south
# that global routing failed (run top-07).
export PLACE_DENSITY = 0.60

# Clock trunks
# The router holds the top's trunk nets to Metal4 and Metal5 by net; without that it took 2,447 um of trunk wire
# onto other layers (run top-16).
export CLOCK_TRUNK_LAYERS = Metal4-Metal5
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/detail_route.tcl
export CLOCK_TRUNKS_FIRST = 1

# Clock delay in front of the partitions
# One chain for the four partition clock pins, at their centroid in the spine: the top's own registers arrive about
# 1.75 ns after the pins on the tree as built, and a partition's registers about 1.47 ns after its pin.
export PARTITION_CLOCK_DELAY = sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_16

# Clock tree root and trunk room
# The cells from each clock port to its tree's first branch take the strongest inverter or buffer, and cells on
# trunk nets keep two free sites a side for the trunks' wide wires.
export CLOCK_ROOT_CELLS = sg13g2_inv_16 sg13g2_buf_16
export TRUNK_PADDING_SITES = 2

# Clock buffers at the clock pins
# The router ran clk_core from its pin 18 um up the die's edge on narrow Metal4 to the tree's root cell, which stood
# that far above the pin (run top-52). A buffer beside each pin keeps the pin's own net short and level.
export CLOCK_PORT_BUFFER = sg13g2_buf_8

# SRAM clocks
# One sg13g2_buf_4 a round in front of each snapshot SRAM clock pin until it trails the top's earliest register by
# 0.05 ns or more. Routed, u_snap2's clock led that register by 0.21 ns and stood earliest of the hierarchy, 0.613 ns
# before the report FIFO's latest entry register; at the tree step, on estimated wires, the same clock read only
# 0.044 ns ahead, so a lead of 0.05 ns left it alone.
export SRAM_CLOCK_DELAY = sg13g2_buf_4
export SRAM_CLOCK_LEAD = -0.05

# Pass-through spans
# Repeaters split each span of the pass-through into pieces of 400 um or less.
export PASS_THROUGH_SPAN_UM = 400

# Clock tree
# The stock bound of 0.25 ns left the top's own registers spread over 0.63 ns at the slow corner, and the skew over
# the whole hierarchy at 0.709 ns (run top-22); 0.15 ns brought it to 0.591 ns against the 0.6 ns limit.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -max_slew 0.20 -apply_ndr none

# Spare cells
# Groups of spares for metal-only fixes, added after global placement (flow/spare_cells.tcl): the level's most used
# cells of each kind a fix needs, and its scan flip-flop. Tiles of at most 165 um keep every cell within 150 um of
# a group, with room for a group set off the tile's middle and for the buffers placed after it (doc/plan.rst, Spare
# cells); with 200 um tiles the farthest cell lay 149.1 um from its group (run top-45).
export SPARE_CELLS = sg13g2_inv_1:2 sg13g2_buf_2:1 sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_a21oi_1:1 sg13g2_a22oi_1:1 \
	sg13g2_o21ai_1:2 sg13g2_mux2_1:1 sg13g2_xnor2_1:1
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_TIE = sg13g2_tielo
export SPARE_PITCH = 165

# Scan
# The top's own chains are 0 to 3; clk_fe flip-flops head chain 0.
export SCAN_CHAIN_PORTS = 0 1 2 3
export SCAN_HEAD_CLOCK = clk_fe

# Global route
# Diodes go to the partitions' pins first, since their abstract does not describe them.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/acq_top/global_route.tcl

# Clock buffers at the snapshot SRAMs
# A leaf buffer moved into a pin channel can stand up to the channel's 784 um from its driver; the tree's driver
# of that wire becomes a strength-8 cell.
export FENCE_CLOCK_DRIVER = 8

# ECO on the routed database
# Repairs before routing judge estimated wires, which can run shorter than the routed ones, so slew, capacitance
# and hold are repaired once more on extracted wires before the fill.
export PRE_FILLCELL_TCL = $(PROJECT_FLOW_DIR)/eco.tcl

# Nets that the router led far round congestion are routed again once every other net stands, and split halfway
# by a buffer where they still go round (run top-53).
export ECO_REROUTE_DETOURS = 1

# rst_fe_n missed its removal check in scan shift by 0.1 ns; its functional bound of 4.0 ns has 2.4 ns to spare.
# scan_in[0], which enters chain 0 at a clk_fe flip-flop, missed hold in scan shift at the fast corner by 0.009 ns
# in flat timing (run top-21); its shift paths have over 17 ns of setup slack.
export ECO_DELAY_PORTS = rst_fe_n scan_in[0]

# The first stages of the write pointer's synchronizers missed hold in scan shift by up to 0.05 ns.
export ECO_DELAY_PINS = u_front.u_fifo.g_write_sync*.u_sync.stage1*/D

# Flat timing places the port budgets at the mean clock arrival of the whole hierarchy, whose partition registers
# are clocked later than the top's own. rpt_ready's path to rpt_data met sign-off by 0.068 ns and missed flat timing
# by 0.022 ns (run top-57). The flow picks its reference register for the mean over both corners, and with the
# budgets read again on the routed top it still saw that path 0.17 ns better than sign-off does at the slow corner
# (run top-58), so the routed top's setup repair aims 0.45 ns above zero.
export ECO_SETUP_MARGIN = 0.45

# Clock balance
# clk_fe's small tree reached its registers about 0.9 ns before clk_core's, and scan shift, which times both
# clocks together, then failed hold on every path from clk_fe to clk_core by up to 1.2 ns.
export BALANCE_CLOCKS = clk_fe clk_core
