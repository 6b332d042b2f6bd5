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

# Pictures and DEF for other tools come from OpenROAD itself, which cannot read the place-and-route databases.
VIEW_EXE ?= /usr/local/bin/openroad
