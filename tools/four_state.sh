#!/bin/bash
# Four-state simulation

# Run a bench from a file list with the cell models' timing off
# The arguments are the bench's top module, the seed and the file list.
set -eu
exec poppy sim -nospecify +define+FUNCTIONAL -f "$3" --top "$1" --seed "$2"
