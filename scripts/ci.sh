#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

export THREADS="${THREADS:-8}"
# The sign-off command's function checks run one bench or mutant a job; CI has the machine to itself
SIGNOFF_JOBS="${SIGNOFF_JOBS:-14}"
export TMPDIR="${TMPDIR:-/tmp}"
OUT=build/ci
PYTHON="${PYTHON:-python3}"
passed=0
started=$(date +%s)

# Report and stop at the first failure, once the benches still running in the background have ended
search_bench=""
finish() {
    local failed=$1
    [ -z "$search_bench" ] || wait "$search_bench"
    echo "ci: total $(( $(date +%s) - started )) s"
    echo "ci: ${passed} passed, ${failed} failed"
    exit "$failed"
}

# Run one step and time it
step() {
    local name=$1
    shift
    local begin=$(date +%s)
    echo "ci: ${name}: start"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: ${name}: PASS in $(( $(date +%s) - begin )) s"
    else
        echo "ci: ${name}: FAIL in $(( $(date +%s) - begin )) s"
        finish 1
    fi
}

# Wait for a bench started in the background, show its output and return its exit code
wait_bench() {
    local pid=$1 log=$2 begin=$3
    wait "$pid"
    local code=$?
    [ "$pid" != "$search_bench" ] || search_bench=""
    cat "$log"
    echo "ci: the bench ended $(( $(date +%s) - begin )) s after its start, exit ${code}"
    return "$code"
}

# Run the sign-off command and read its verdict line
# The command alone judges: a functional run passes on exit 0, and an early run must also end PARTIAL.
signoff_run() {
    local kind=$1 config=$2 out=$3
    shift 3
    signoff run "$config" -j "$SIGNOFF_JOBS" --out "$out" "$@" 2>&1 | tee "${out}.log"
    local code=${PIPESTATUS[0]}
    local verdict
    verdict=$(grep -o '^SIGNOFF [A-Z]*' "${out}.log" | tail -1)
    echo "ci: $(basename "$config" .toml): ${verdict:-no verdict line}, exit ${code}"
    [ "$code" -eq 0 ] || return 1
    case "${kind}:${verdict}" in
        function:"SIGNOFF PARTIAL" | function:"SIGNOFF OPEN" | early:"SIGNOFF PARTIAL") return 0 ;;
    esac
    return 1
}

rm -rf "$OUT"
mkdir -p "$OUT"

# Check the reference model
step "model tests" "$PYTHON" -m pytest -q tests/test_model.py

# Take every case folder, by its stream; other folders in tests/cases hold other checks' inputs
case_streams=(tests/cases/*/stream.hex)
step "model cases" "$PYTHON" -m model "${case_streams[@]%/stream.hex}"
step "tests of the own checks" "$PYTHON" -m pytest -q tests/test_scan_chains.py tests/test_reset_tree.py tests/test_spare_map.py tests/test_drop_in.py \
    tests/test_clock_trunks.py tests/test_gds_xor.py

# Run the unit benches of the top, and the search unit bench, whose stops land in exact clk_core cycles
# The search bench builds and runs beside the top's benches, and its step waits for it and reads its exit code.
env SEARCH_OUT="$OUT/search_units" tb/unit/search_run.sh search_top_tb > "$OUT/search_units.log" 2>&1 &
search_bench=$!
search_begin=$(date +%s)
step "unit benches of the top" env TOP_UNIT_OUT="$OUT/top_units" UNIT_JOBS=4 tb/unit/top_run_units.sh
step "search unit bench" wait_bench "$search_bench" "$OUT/search_units.log" "$search_begin"

# Run the partition's unit bench, which holds the gated registers to the rising edge of their clock
step "partition unit bench" env PART_OUT="$OUT/part_units" tb/unit/part_run.sh part_partition_tb

# Check the benches and mutants of both levels
step "sign-off function of acq_part" signoff_run function signoff/acq_part.toml "$OUT/function_part" \
    --only lock,design,bench,mutants,coverage
step "sign-off function of acq_top" signoff_run function signoff/acq_top.toml "$OUT/function_top" \
    --only lock,design,bench,mutants,coverage

# Place both levels
# The top reads the views of the placed partition, and each place target runs the placement checks of each mode.
step "layout of acq_part and acq_top through placement" make --no-print-directory THREADS="$THREADS" \
    ABSTRACT_STEP=3_place acq_part-place acq_top-place

# Prove the placed partition equal to its RTL
step "equivalence of the placed acq_part" "$PYTHON" tools/equivalence.py acq_part \
    build/flow/acq_part/orfs/results/ihp-sg13g2/acq_part/base/3_place.odb "$OUT/equivalence_part" \
    --threads "$THREADS" --budget 1200

# Check the constraints and taps of the placed levels
step "early sign-off of acq_part" signoff_run early signoff/acq_part.toml "$OUT/early_part" \
    --early build/flow/acq_part/3_place.def
step "early sign-off of acq_top" signoff_run early signoff/acq_top.toml "$OUT/early_top" \
    --early build/flow/acq_top/3_place.def

# Hold the placed levels to the floorplan and scan targets
step "floorplan of acq_part" "$PYTHON" scripts/check_floorplan.py acq_part build/flow/acq_part
step "floorplan of acq_top" "$PYTHON" scripts/check_floorplan.py acq_top build/flow/acq_top

finish 0
