# Epsomite-ACQ build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT_ROOT)/build/flow
PYTHON ?= python3
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export PROJECT_ROOT FLOW_HOME

include $(PROJECT_ROOT)/tools/tools.mk
export SYNTH_COMMAND := $(synth_command)
export SYNTH_THREADS SYNTH_EFFORT VIEW_EXE
export BENCH_SIM_COMMAND := $(bench_sim_command)

.PHONY: all part top part-synth part-floorplan part-place part-cts part-grt part-route top-synth top-floorplan top-place \
	top-cts top-grt top-route check-floorplan spare-maps full-search signoff own-checks doc-images clean-part clean-top pin-order handoff handoff-run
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
	3_3_place_gp:3_2_place_iop:place:POST_GLOBAL_PLACE_TCL,SCAN_CHAIN_PORTS,SCAN_MAX_FLOPS,SCAN_HEAD_CLOCK,SCAN_STRIP_HEIGHT,SCAN_LOCKUP_CELL,RESET_TREE_BUFFERS,RESET_TREE_MAX_FANOUT,RESET_TREE_MAX_SLEW,RESET_TREE_SPAN,RESET_TREE_TRUNK_BUFFER,SPARE_CELLS,SPARE_FLOP,SPARE_TIE,SPARE_PITCH:flow/global_place.tcl,flow/scan_stitch.tcl,flow/reset_tree.tcl,flow/spare_cells.tcl \
	3_4_place_resized:3_3_place_gp:place:-:- \
	3_5_place_dp:3_4_place_resized:place:-:-
cts_steps = \
	4_1_cts:3_5_place_dp:cts:CLOCK_ROOT_CELLS,TRUNK_PADDING_SITES,POST_CTS_TCL,LEVEL_SDC,FENCE_CLOCK_DRIVER,BALANCE_CLOCKS,CLOCK_TRUNK_LAYERS,TRUNK_LAYERS_TCL,PARTITION_CLOCK_DELAY,SRAM_CLOCK_DELAY,SRAM_CLOCK_LEAD,PASS_THROUGH_SPAN_UM,CLOCK_PORT_BUFFER:flow/clock_root.tcl,flow/trunk_room.tcl,flow/post_cts.tcl,flow/sram_clock_delay.tcl,flow/pass_through_repeaters.tcl,flow/clock_port_buffer.tcl,flow/partition_clock_delay.tcl,flow/clock_trunks.tcl,flow/fence_buffers.tcl,flow/port_buffers.tcl,flow/balance_clocks.tcl
route_steps = \
	5_1_grt:4_1_cts:grt:PRE_GLOBAL_ROUTE_TCL,POST_GLOBAL_ROUTE_TCL,FENCE_CLOCK_DRIVER,CLOCK_TRUNK_LAYERS,TRUNK_LAYERS_TCL:flow/global_route.tcl,flow/antennas.tcl,flow/fence_buffers.tcl,flow/fence_diodes.tcl \
	5_2_route:5_1_grt:route:PRE_DETAIL_ROUTE_TCL,CLOCK_TRUNKS_FIRST,CLOCK_TRUNK_LAYERS,TRUNK_LAYERS_TCL:flow/clock_trunks.tcl \
	5_3_fillcell:5_2_route:route:PRE_FILLCELL_TCL,ECO_REROUTE_DETOURS,ECO_DELAY_PORTS,ECO_DELAY_PINS,ECO_SETUP_MARGIN,SLEW_MARGIN,CAP_MARGIN,ROUTE_CHECK_TCL:flow/fence_buffers.tcl,flow/fence_diodes.tcl,flow/cut_resistances.tcl,flow/port_buffers.tcl,flow/trunk_eco.tcl \
	6_1_fill:5_3_fillcell:final:-:- \
	6_report:6_1_fill:final:-:- \
	gds:6_report:final:-:-
copies_2_4_floorplan_pdn = do-2_floorplan do-2_floorplan.sdc
copies_3_5_place_dp = do-3_place do-3_place.sdc
copies_4_1_cts = do-4_cts
copies_5_3_fillcell = do-5_route do-5_route.sdc
copies_6_1_fill = do-6_1_fill.sdc do-6_final.sdc
outputs_6_report = 6_final.odb 6_final.def 6_final.v
outputs_gds = 6_final.gds

field = $(word $(2),$(subst :, ,$(1)))

# One step as a target of its own
# $(1) level, $(2) entry of a step list
define step_rule
.PHONY: $(1)-$(call field,$(2),1)
$(1)-$(call field,$(2),1): $(1)-$(call field,$(2),2)
	$(call stage,$(1)) --step $(call field,$(2),1) --after $(call field,$(2),2) --vars $(call vars_file,$(1)) \
		--group $(call field,$(2),3) --own $(subst $(comma), ,$(filter-out -,$(call field,$(2),4))) \
		--files $(addprefix $(PROJECT_ROOT)/,$(subst $(comma), ,$(filter-out -,$(call field,$(2),5)))) \
		--outputs $(addprefix $(call results,$(1))/,$(or $(outputs_$(call field,$(2),1)),$(call field,$(2),1).odb)) \
		-- $(call orfs,$(1)) do-$(call field,$(2),1) $(copies_$(call field,$(2),1))
endef
comma := ,

# Views of the partition that the top's synthesis reads
# They come from the routed partition; ABSTRACT_STEP=3_place gives views of the placed one, as far as CI goes.
ABSTRACT_STEP ?= 6_final
abstract_after = $(if $(filter 3_place,$(ABSTRACT_STEP)),3_5_place_dp,gds)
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
		--outputs $(call results,$(1))/1_synth.odb \
		-- sh -c 'cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v && cp $(BUILD)/$(1)/synth/$(1).sdc $(call results,$(1))/1_2_yosys.sdc && $(call orfs,$(1)) do-1_synth'

$(1)-1_synth: $(1)-synth
$(1)-floorplan: $(1)-2_4_floorplan_pdn
$(1)-place: $(1)-3_5_place_dp
	$(call stage,$(1)) --step place_views --after 3_5_place_dp \
		--files $(PROJECT_ROOT)/flow/views.tcl $(PROJECT_ROOT)/flow/views.py $(PROJECT_ROOT)/flow/place_checks.tcl $(PROJECT_ROOT)/flow/report.tcl $(PROJECT_ROOT)/flow/image.tcl $(call constraint_files,$(1)) \
		--outputs $(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/3_place.png \
		-- $(PYTHON) $(PROJECT_ROOT)/flow/views.py $(1) 3_place $(call results,$(1)) $(BUILD)/$(1)

$(1)-cts: $(1)-4_1_cts
$(1)-grt: $(1)-5_1_grt
$(1)-route: $(1)-gds
	$(call stage,$(1)) --step final_views --after gds \
		--files $(PROJECT_ROOT)/flow/views.tcl $(PROJECT_ROOT)/flow/views.py $(PROJECT_ROOT)/flow/place_checks.tcl $(PROJECT_ROOT)/flow/report.tcl $(PROJECT_ROOT)/flow/image.tcl $(call constraint_files,$(1)) \
		--outputs $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.png \
		-- $(PYTHON) $(PROJECT_ROOT)/flow/views.py $(1) 6_final $(call results,$(1)) $(BUILD)/$(1)

$(1)-abstract: $(1)-$(if $(filter 3_place,$(ABSTRACT_STEP)),place,route)
	$(call stage,$(1)) --step abstract --after $(abstract_after) \
		--files $(PROJECT_ROOT)/flow/abstract.tcl $(PROJECT_ROOT)/flow/abstract.py $(PROJECT_ROOT)/flow/cut_resistances.tcl $(call constraint_files,$(1)) \
		--outputs $(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1)_slow.lib $(BUILD)/$(1)/abstract/$(1)_typ.lib \
		$(BUILD)/$(1)/abstract/$(1)_fast.lib \
		-- $(PYTHON) $(PROJECT_ROOT)/flow/abstract.py $(1) $(ABSTRACT_STEP) $(call results,$(1)) $(BUILD)/$(1)/abstract

clean-$(1):
	rm -rf $(BUILD)/$(1)/orfs $(BUILD)/$(1)/stamps $(BUILD)/$(1)/synth
endef

$(foreach level,acq_part acq_top,$(eval $(call level_rules,$(level))))
$(foreach level,acq_part acq_top,$(foreach entry,$(floorplan_steps) $(place_steps) $(cts_steps) $(route_steps),$(eval $(call step_rule,$(level),$(entry)))))

part-synth: acq_part-synth
part-floorplan: acq_part-floorplan
part-place: acq_part-place
part-cts: acq_part-cts
part-grt: acq_part-grt
part-route: acq_part-route
part: part-route acq_part-abstract
top-synth: acq_top-synth
top-floorplan: acq_top-floorplan
top-place: acq_top-place
top-cts: acq_top-cts
top-grt: acq_top-grt
top-route: acq_top-route
top: top-route

# Sign-off of both levels
# Build both levels to GDS and run the sign-off command on the partition, then on the top, one whole run at a time.
# The own checks that read no sign-off report run beside the top's sign-off (their output goes to
# build/checks/own_background.log and is shown at the end), the rest after it. Each runs even when an earlier one
# fails, and the target fails at the end if any did. A clean build folder gives a clean rebuild.
SIGNOFF_CORES ?= 8
own_background = \
	scripts/own_scan_chains.py \
	scripts/own_scan_shift.py \
	scripts/own_reset_x.py \
	"scripts/own_reset_x.py --netlist --out build/checks/reset_netlist" \
	scripts/own_full_search.py \
	"scripts/own_stop_mutants.py --jobs 4" \
	"scripts/own_drop_in.py --pin-order $(pin_order)" \
	"scripts/spare_map.py $(call results,acq_part)/6_final.def --out $(BUILD)/acq_part/spare_map.csv" \
	"scripts/spare_map.py $(call results,acq_top)/6_final.def --out $(BUILD)/acq_top/spare_map.csv"
own_after = \
	scripts/own_reset_tree.py \
	scripts/own_flat_timing.py \
	scripts/own_clock_trunks.py \
	scripts/own_floorplan_figures.py \
	"scripts/own_integration_figures.py --top-config signoff/acq_top.toml --out build/checks/integration"
signoff:
	$(MAKE) part
	$(MAKE) top
	$(MAKE) pin-order acq_top-abstract
	@status=0; \
	echo "signoff: acq_part"; \
	signoff run -j $(SIGNOFF_CORES) --record signoff/acq_part.toml || status=1; \
	mkdir -p build/checks; \
	$(MAKE) own-checks-background >build/checks/own_background.log 2>&1 & background=$$!; \
	echo "signoff: acq_top"; \
	signoff run -j $(SIGNOFF_CORES) --record signoff/acq_top.toml || status=1; \
	$(MAKE) own-checks-after || status=1; \
	wait $$background || status=1; \
	cat build/checks/own_background.log; \
	exit $$status

# The own checks alone, on the layouts as built and with the sign-off reports that judged them
own_checks_run = @status=0; \
	for command in $(1); do \
		echo "own check: $$command"; \
		$(PYTHON) $$command || status=1; \
	done; \
	exit $$status
.PHONY: own-checks-background own-checks-after
own-checks-background:
	$(call own_checks_run,$(own_background))
own-checks-after:
	$(call own_checks_run,$(own_after))
own-checks:
	@status=0; $(MAKE) own-checks-background || status=1; $(MAKE) own-checks-after || status=1; exit $$status

# Pass-through pin order
# doc/pin_order.rst is a committed copy of this file, which sign-off holds equal to it ([[rebuilt]]).
pin_order = $(BUILD)/acq_top/pin_order.rst
pin-order: top
	$(PYTHON) $(PROJECT_ROOT)/scripts/pin_order.py $(call results,acq_top)/6_final.def $(pin_order)

# Drop-in check against release 1.1
# Both levels' LEFs and final DEFs and the pin order must match the release 1.1 tables in tests/cases/drop_in.
.PHONY: drop-in
drop-in: pin-order acq_top-abstract
	$(PYTHON) $(PROJECT_ROOT)/scripts/own_drop_in.py --pin-order $(pin_order)

# Spare cell maps
# build/flow/LEVEL/spare_map.csv lists every spare cell of the level's final layout with its group, and
# spare_map.txt beside it the groups, the cells by type and the largest distance from a cell to a group.
spare-maps: part top
	$(PYTHON) $(PROJECT_ROOT)/scripts/spare_map.py $(call results,acq_part)/6_final.def --out $(BUILD)/acq_part/spare_map.csv
	$(PYTHON) $(PROJECT_ROOT)/scripts/spare_map.py $(call results,acq_top)/6_final.def --out $(BUILD)/acq_top/spare_map.csv

# Hand-off views
# build/handoff gets both levels' GDS, LEF, Liberty at each corner, netlists with and without supplies, SPEF and
# constraints, the pass-through pin order and a manifest with each file's run, commit and checksum. RUN names the
# run, as in make handoff RUN=top-25. The netlists and SPEF are a step of each level, redone only when its final
# database or the scripts change; copying, the manifest and the check of the views run every time.
HANDOFF := $(PROJECT_ROOT)/build/handoff
define handoff_rules
.PHONY: $(1)-handoff-views
$(1)-handoff-views: $(1)-route
	$(call stage,$(1)) --step handoff_views --after gds \
		--files $(PROJECT_ROOT)/flow/handoff.tcl $(PROJECT_ROOT)/flow/handoff.py $(PROJECT_ROOT)/flow/cut_resistances.tcl $(PROJECT_ROOT)/flow/views.py \
		--outputs $(BUILD)/$(1)/handoff/$(1).v $(BUILD)/$(1)/handoff/$(1)_pg.v $(BUILD)/$(1)/handoff/$(1).spef \
		-- $(PYTHON) $(PROJECT_ROOT)/flow/handoff.py views --level $(1) --build $(BUILD)
endef
$(foreach level,acq_part acq_top,$(eval $(call handoff_rules,$(level))))

handoff-run:
	@test -n "$(RUN)" || { echo "handoff: name the run, as in make handoff RUN=top-25"; exit 1; }

handoff: handoff-run part acq_part-handoff-views top pin-order spare-maps acq_top-abstract acq_top-handoff-views
	$(PYTHON) $(PROJECT_ROOT)/flow/handoff.py collect --build $(BUILD) --out $(HANDOFF) --run $(RUN) \
		--pin-order $(pin_order)
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_views.py $(HANDOFF) --def acq_part=$(call results,acq_part)/6_final.def \
		--def acq_top=$(call results,acq_top)/6_final.def

# Layout pictures of the documents
# Small pictures of the final layouts with cells and macros alone, which doc/images holds as committed files.
doc_image = mkdir -p $(PROJECT_ROOT)/doc/images && VIEW_CELLS_ONLY=1 QT_QPA_PLATFORM=offscreen \
	TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef SC_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	VIEW_LEFS="$(3)" VIEW_DEF=$(call results,$(1))/6_final.def VIEW_RESOLUTION=$(2) \
	VIEW_PNG=$(PROJECT_ROOT)/doc/images/$(1)_layout.png $(VIEW_EXE) -exit -no_init $(PROJECT_ROOT)/flow/image.tcl
sram_lef = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
doc-images: part top
	$(call doc_image,acq_part,2.5,$(sram_lef)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef)
	$(call doc_image,acq_top,3.5,$(sram_lef)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(BUILD)/acq_part/abstract/acq_part.lef)

# Full search of the bench
# The bench's full_search run in the simulator. It takes minutes, so the sign-off bench leaves it out.
FULL_SEARCH_ARGS ?=
full-search:
	$(PYTHON) scripts/own_full_search.py $(FULL_SEARCH_ARGS)

# Floorplan and scan check
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py acq_part $(BUILD)/acq_part
	$(PYTHON) scripts/check_floorplan.py acq_top $(BUILD)/acq_top
