#!/bin/bash
# Unit tests of the top's front end, report sender and pass-through

set -u
cd "$(dirname "$0")/../.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
memory="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
work=build/front/unit
mkdir -p "$work"

# Test name and its design files
tests=(
  "top_passthrough_tb|top_passthrough acq_clock_gate"
  "top_report_tb|top_report acq_clock_gate"
  "fe_parser_tb|fe_parser top_config acq_clock_gate"
  "fe_halfband_tb|fe_halfband fe_ring_writer acq_clock_gate"
  "fe_stream_tb|top_resets fe_receiver fe_fifo acq_reset_sync acq_sync2 acq_clock_gate"
  "top_front_tb|top_front top_resets fe_receiver fe_fifo fe_parser top_config fe_capture fe_halfband fe_ring_writer
                top_snapshot top_report acq_reset_sync acq_sync2 acq_clock_gate acq_sp_mem"
)

# Run one test binary and judge its closing lines
judge() {
  local name=$1
  local log=$2
  grep -E "^(FAIL|TEST)" "$log" | head -20
  if tail -n 8 "$log" | grep -q "^TEST PASS ${name%_tb}\$"; then
    passed=$((passed + 1))
  else
    echo "FAIL $name: no TEST PASS line, see $log"
    failed=$((failed + 1))
  fi
}

passed=0
failed=0
for entry in "${tests[@]}"; do
  name=${entry%%|*}
  files=""
  for module in ${entry#*|}; do
    files="$files rtl/$module.sv"
  done

  # Four-state run with the kit's cell and memory models
  echo "running $name, four-state"
  if iverilog -g2012 -DFUNCTIONAL -o "$work/$name" "tb/unit/$name.sv" $files $cells $memory -s "$name" \
       > "$work/$name.compile.log" 2>&1; then
    timeout 600 vvp -n "$work/$name" > "$work/$name.log" 2>&1
    judge "$name" "$work/$name.log"
  else
    echo "FAIL $name: compile error, see $work/$name.compile.log"
    failed=$((failed + 1))
  fi

  # Two-state run from zeros, as the top-level bench runs
  # A register whose reset has no falling edge in this run keeps its start value, which the four-state run hides.
  echo "running $name, two-state"
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module "$name" \
       -Mdir "$work/$name.two_state" "tb/unit/$name.sv" $files $cells $memory \
       > "$work/$name.two_state.compile.log" 2>&1; then
    timeout 600 "$work/$name.two_state/V$name" > "$work/$name.two_state.log" 2>&1
    judge "$name" "$work/$name.two_state.log"
  else
    echo "FAIL $name: two-state compile error, see $work/$name.two_state.compile.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
