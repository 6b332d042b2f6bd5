#!/bin/bash
# Four-state simulation
# Usage: tools/four_state.sh TOP SEED FILE_LIST
# Runs a bench from a file list in poppy, in four states, with the kit's cell models' timing switched off.
set -eu
exec poppy sim -nospecify +define+FUNCTIONAL -f "$3" --top "$1" --seed "$2"
