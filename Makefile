# Epsomite-ACQ build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT_ROOT)/build/flow
PYTHON ?= python3
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export PROJECT_ROOT FLOW_HOME

include $(PROJECT_ROOT)/tools/tools.mk
export SYNTH_COMMAND := $(synth_command)
export SYNTH_THREADS SYNTH_EFFORT VIEW_EXE

.PHONY: all part top part-synth part-floorplan part-place top-synth top-floorplan top-place check-floorplan clean-part clean-top
all: part top

# Stock flow of one level
# $(1) is the level; every step is a do- target of the stock flow, run under the content check of flow/stage.py.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1)/orfs LEVEL_BUILD=$(BUILD)/$(1) NUM_CORES=$(THREADS)
results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
stamps = $(BUILD)/$(1)/stamps
vars_file = $(BUILD)/$(1)/orfs/objects/ihp-sg13g2/$(1)/base/vars.sh
stage = $(PYTHON) $(PROJECT_ROOT)/flow/stage.py --stamps $(call stamps,$(1))
constraint_files = $(wildcard $(PROJECT_ROOT)/constraints/$(1)_*.sdc $(PROJECT_ROOT)/constraints/*.tcl)

# Step lists
# Each entry is step:after:group:own variables:extra files, lists joined by commas and - for none.
floorplan_steps = \
	2_1_floorplan:1_synth:floorplan:MAKE_TRACKS,FASTROUTE_TCL,POST_FLOORPLAN_TCL:flow/scan_swap.tcl \
	2_2_floorplan_macro:2_1_floorplan:floorplan:MACRO_PLACEMENT_TCL,SEGMENT_BUFFER_PORTS,CORRIDOR_WIDTH,STAGE_BAND_HEIGHT,CHANNEL_HEIGHT:flow/floorplan.py,flow/tracks.tcl \
	2_3_floorplan_tapcell:2_2_floorplan_macro:floorplan:TAPCELL_TCL:- \
	2_4_floorplan_pdn:2_3_floorplan_tapcell:floorplan:PDN_TCL:-
place_steps = \
	3_1_place_gp_skip_io:2_4_floorplan_pdn:place:-:- \
	3_2_place_iop:3_1_place_gp_skip_io:place:-:- \
	3_3_place_gp:3_2_place_iop:place:POST_GLOBAL_PLACE_TCL,SCAN_CHAIN_PORTS,SCAN_MAX_FLOPS,SCAN_HEAD_CLOCK,SCAN_STRIP_HEIGHT,SCAN_LOCKUP_CELL:- \
	3_4_place_resized:3_3_place_gp:place:-:- \
	3_5_place_dp:3_4_place_resized:place:-:-
copies_2_4_floorplan_pdn = do-2_floorplan do-2_floorplan.sdc
copies_3_5_place_dp = do-3_place do-3_place.sdc

field = $(word $(2),$(subst :, ,$(1)))

# One step as a target of its own
# $(1) level, $(2) entry of a step list
define step_rule
.PHONY: $(1)-$(call field,$(2),1)
$(1)-$(call field,$(2),1): $(1)-$(call field,$(2),2)
	$(call stage,$(1)) --step $(call field,$(2),1) --after $(call field,$(2),2) --vars $(call vars_file,$(1)) \
		--group $(call field,$(2),3) --own $(subst $(comma), ,$(filter-out -,$(call field,$(2),4))) \
		--files $(PROJECT_ROOT)/flow/$(1)/config.mk $(PROJECT_ROOT)/flow/common.mk \
		$(addprefix $(PROJECT_ROOT)/,$(subst $(comma), ,$(filter-out -,$(call field,$(2),5)))) \
		--outputs $(call results,$(1))/$(call field,$(2),1).odb \
		-- $(call orfs,$(1)) do-$(call field,$(2),1) $(copies_$(call field,$(2),1))
endef
comma := ,

# Views of the partition that the top's synthesis reads
synth_views_acq_top = $(BUILD)/acq_part/abstract/acq_part_slow.lib $(BUILD)/acq_part/abstract/acq_part.lef

# Synthesis of one level
# $(1) level; the netlist and the flow's constraints go where the stock flow takes them.
define level_rules
$(1)-vars:
	@mkdir -p $(call results,$(1))
	@$(call orfs,$(1)) vars >/dev/null

$(1)-synth: $(1)-vars $(if $(synth_views_$(1)),acq_part-abstract)
	@mkdir -p $(BUILD)/$(1)/synth
	$(call stage,$(1)) --step synth --files $$(addprefix $(PROJECT_ROOT)/,$$(shell $(PYTHON) flow/sources.py $(1))) \
		$(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/tools/tools.mk $(call constraint_files,$(1)) $(synth_views_$(1)) \
		--outputs $(BUILD)/$(1)/synth/$(1).v \
		-- $(PYTHON) $(PROJECT_ROOT)/flow/synthesize.py $(1) $(BUILD)/$(1)/synth
	$(call stage,$(1)) --step 1_synth --after synth --vars $(call vars_file,$(1)) --group synth \
		--files $(PROJECT_ROOT)/flow/$(1)/config.mk $(PROJECT_ROOT)/flow/common.mk \
		--outputs $(call results,$(1))/1_synth.odb \
		-- sh -c 'cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v && cp $(BUILD)/$(1)/synth/$(1).sdc $(call results,$(1))/1_2_yosys.sdc && $(call orfs,$(1)) do-1_synth'

$(1)-1_synth: $(1)-synth
$(1)-floorplan: $(1)-2_4_floorplan_pdn
$(1)-place: $(1)-3_5_place_dp
	$(call stage,$(1)) --step place_views --after 3_5_place_dp \
		--files $(PROJECT_ROOT)/flow/views.tcl $(PROJECT_ROOT)/flow/views.py $(PROJECT_ROOT)/flow/place_checks.tcl $(PROJECT_ROOT)/flow/report.tcl $(PROJECT_ROOT)/flow/image.tcl $(call constraint_files,$(1)) \
		--outputs $(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/3_place.png \
		-- $(PYTHON) $(PROJECT_ROOT)/flow/views.py $(1) 3_place $(call results,$(1)) $(BUILD)/$(1)

$(1)-abstract: $(1)-place
	$(call stage,$(1)) --step abstract --after 3_5_place_dp \
		--files $(PROJECT_ROOT)/flow/abstract.tcl $(PROJECT_ROOT)/flow/abstract.py $(call constraint_files,$(1)) \
		--outputs $(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1)_slow.lib $(BUILD)/$(1)/abstract/$(1)_typ.lib \
		$(BUILD)/$(1)/abstract/$(1)_fast.lib \
		-- $(PYTHON) $(PROJECT_ROOT)/flow/abstract.py $(1) 3_place $(call results,$(1)) $(BUILD)/$(1)/abstract

clean-$(1):
	rm -rf $(BUILD)/$(1)/orfs $(BUILD)/$(1)/stamps $(BUILD)/$(1)/synth
endef

$(foreach level,acq_part acq_top,$(eval $(call level_rules,$(level))))
$(foreach level,acq_part acq_top,$(foreach entry,$(floorplan_steps) $(place_steps),$(eval $(call step_rule,$(level),$(entry)))))

part-synth: acq_part-synth
part-floorplan: acq_part-floorplan
part-place: acq_part-place
part: part-place
top-synth: acq_top-synth
top-floorplan: acq_top-floorplan
top-place: acq_top-place
top: top-place

# Floorplan and scan check
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py acq_part $(BUILD)/acq_part
	$(PYTHON) scripts/check_floorplan.py acq_top $(BUILD)/acq_top
