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
# 1,300 x 1,080 um on the 0.48 um site and 0.42 um track grid; 279 rows of 3.78 um in the core.
export DIE_AREA = 0 0 1300.32 1080.66
export CORE_AREA = 10.08 11.34 1290.24 1065.96
export SEGMENT_BUFFER_PATTERN = seg

# Layers
# Signals may use Metal2 to TopMetal1; TopMetal1 also carries the supply straps that are the partition's pins.
export MAX_ROUTING_LAYER = TopMetal1
export PDN_TCL = $(PROJECT_FLOW_DIR)/acq_part/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60

# Scan
export SCAN_CHAIN_PORTS = 0 1 2 3
