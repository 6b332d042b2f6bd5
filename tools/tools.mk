# Tool settings

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := $(PROJECT_ROOT)/tools/synth.tcl
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
synth_command = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Place and route
# The stock flow runs on laypnr, which takes OpenROAD's commands.
PNR_EXE ?= /usr/local/bin/laypnr
export OPENROAD_EXE := $(PNR_EXE)
export PNR_TOOL := laypnr

# Per-net routing layers, which the router holds to in global and detailed routing
export TRUNK_LAYERS_TCL := $(PROJECT_ROOT)/tools/trunk_layers.tcl

# Rule check of the routed design, which the ECO's trunk step counts on
export ROUTE_CHECK_TCL := $(PROJECT_ROOT)/tools/route_check.tcl

# Pictures and DEF for other tools come from OpenROAD itself, which cannot read the place-and-route databases.
VIEW_EXE ?= /usr/local/bin/openroad

# Bench simulation
# Poppy runs the top-level bench's long runs on the RTL in four states, with the kit's cell and memory models and
# their timing off. The sign-off command runs the other runs itself. The caller fills in {files}, a file list,
# and {top}, the bench's module, and adds the plusargs.
BENCH_SIM_EXE ?= poppy
bench_sim_command = $(BENCH_SIM_EXE) sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps -f {files} --top {top}
