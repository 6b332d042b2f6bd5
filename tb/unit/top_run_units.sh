#!/bin/bash
# Unit tests of the top's front end, report sender, pass-through and partition configuration
# Usage: tb/unit/top_run_units.sh [test ...]   (from anywhere; default: every test of the default list)
# TOP_RTL names another folder of the design files, such as a copy with a fault put in.
# UNIT_JOBS sets how many simulations run at once (4 unless given).

set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
memory="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
rtl_dir=${TOP_RTL:-$root/rtl}
work=${TOP_UNIT_OUT:-$root/build/front/unit}
jobs=${UNIT_JOBS:-4}
mkdir -p "$work"

# Test name, bench, plusargs, options of the two-state build, four-state simulator and design files
# The longest runs come first, so that they start first. The out-of-range test puts the report FIFO's pointers at
# 15; its two-state build gives an out-of-range read a random value, not 0, so that only an explicit 0 passes.
# The four-state run takes Icarus unless the test names the project's simulator (tools/four_state.sh), which the
# whole top needs, because Icarus rejects the merge's state assignment and the accumulator's assertion.
tests=(
  "top_front|top_front_tb||||top_front top_resets fe_receiver fe_fifo fe_parser top_config fe_capture fe_halfband
                fe_ring_writer top_snapshot top_report acq_reset_sync acq_sync2 acq_clock_gate acq_sp_mem"
  "top_front_freeze_request|top_front_tb|+test=freeze_request|||top_front top_resets fe_receiver fe_fifo fe_parser
                top_config fe_capture fe_halfband fe_ring_writer top_snapshot top_report acq_reset_sync acq_sync2
                acq_clock_gate acq_sp_mem"
  "top_front_freeze_word|top_front_tb|+test=freeze_word|||top_front top_resets fe_receiver fe_fifo fe_parser top_config
                fe_capture fe_halfband fe_ring_writer top_snapshot top_report acq_reset_sync acq_sync2 acq_clock_gate
                acq_sp_mem"
  "top_part_config|top_part_config_tb|||simulator|acq_broadcast acq_clock_gate acq_reset_sync acq_tp_mem
                part_accumulator part_complex_multiply part_fft_butterfly part_fft part_pass_control part_power
                part_sine_table part_rotator part_screen acq_part search_control search_bit_decision
                search_code_generator search_phase_table search_word_sum search_despreader search_detection_format
                search_interpolator search_chip_sum search_matched_filter search_merge search_pass_sequencer
                acq_search acq_sp_mem fe_capture acq_sync2 fe_fifo fe_halfband fe_parser fe_receiver fe_ring_writer
                top_config top_report top_snapshot top_front top_passthrough top_resets acq_top"
  "top_passthrough|top_passthrough_tb||||top_passthrough acq_clock_gate"
  "top_report|top_report_tb||||top_report acq_clock_gate"
  "fe_parser|fe_parser_tb||||fe_parser top_config acq_clock_gate"
  "fe_halfband|fe_halfband_tb||||fe_halfband fe_ring_writer acq_clock_gate"
  "fe_stream|fe_stream_tb||||top_resets fe_receiver fe_fifo acq_reset_sync acq_sync2 acq_clock_gate"
  "fe_stream_read_edges|fe_stream_tb|+test=read_edges|||top_resets fe_receiver fe_fifo acq_reset_sync acq_sync2
                acq_clock_gate"
  "top_report_out_of_range|top_report_tb|+test=out_of_range|--x-assign unique||top_report acq_clock_gate"
)

# Pick the named tests, or the default list
selected=()
if [ $# -eq 0 ]; then
  selected=("${tests[@]}")
else
  for wanted in "$@"; do
    found=0
    for entry in "${tests[@]}"; do
      if [ "${entry%%|*}" = "$wanted" ]; then
        selected+=("$entry")
        found=1
      fi
    done
    if [ "$found" -eq 0 ]; then
      echo "FAIL unknown test $wanted"
      exit 1
    fi
  done
fi

# Build and run one test in one simulator, leaving its verdict in a file
run_one() {
  local label=$1 bench=$2 plusargs=$3 options=$4 four_state=$5 mode=$6 files=$7
  local base="$work/$label.$mode"
  local verdict="$base.verdict"
  local code
  rm -rf "$base" "$base.log" "$verdict"
  if [ "$mode" = four_state ] && [ "$four_state" = simulator ]; then
    # Four-state run in the project's simulator, from a file list, with seed 1 and no plusargs
    printf '%s\n' $cells $memory $files "tb/unit/$bench.sv" > "$base.f"
    timeout 600 tools/four_state.sh "$bench" 1 "$base.f" > "$base.log" 2>&1
    code=$?
  elif [ "$mode" = four_state ]; then
    # Four-state run with the kit's cell and memory models
    if ! iverilog -g2012 -DFUNCTIONAL -o "$base.vvp" "tb/unit/$bench.sv" $files $cells $memory -s "$bench" \
         > "$base.compile.log" 2>&1; then
      echo "FAIL $label, $mode: compile error, see $base.compile.log" > "$verdict"
      return
    fi
    timeout 600 vvp -n "$base.vvp" $plusargs > "$base.log" 2>&1
    code=$?
  else
    # Two-state run from zeros, as the top-level bench runs
    # A register whose reset has no falling edge in this run keeps its start value, which the four-state run hides.
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $options --top-module "$bench" \
         -Mdir "$base" "tb/unit/$bench.sv" $files $cells $memory > "$base.compile.log" 2>&1; then
      echo "FAIL $label, $mode: compile error, see $base.compile.log" > "$verdict"
      return
    fi
    timeout 600 "$base/V$bench" $plusargs > "$base.log" 2>&1
    code=$?
  fi

  # Judge the closing lines
  if [ "$code" -ne 0 ]; then
    echo "FAIL $label, $mode: exit $code, see $base.log" > "$verdict"
  elif tail -n 8 "$base.log" | grep -q "^TEST PASS $label\$"; then
    echo "PASS $label, $mode" > "$verdict"
  else
    echo "FAIL $label, $mode: no TEST PASS line, see $base.log" > "$verdict"
  fi
}

# Start every run, at most $jobs at once
echo "top unit tests: ${#selected[@]} tests, two simulators each, $jobs at once, design files from $rtl_dir"
started=$(date +%s)
for entry in "${selected[@]}"; do
  IFS='|' read -r label bench plusargs options four_state modules <<< "${entry//$'\n'/ }"
  files=""
  for module in $modules; do
    files="$files $rtl_dir/$module.sv"
  done
  for mode in four_state two_state; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    echo "running $label, ${mode/_/-}"
    run_one "$label" "$bench" "$plusargs" "$options" "$four_state" "$mode" "$files" &
  done
done
wait

# Report in the order of the list
passed=0
failed=0
for entry in "${selected[@]}"; do
  label=${entry%%|*}
  for mode in four_state two_state; do
    log="$work/$label.$mode.log"
    [ -f "$log" ] && grep -E "^(FAIL|TEST)" "$log" | head -20
    verdict="$work/$label.$mode.verdict"
    if [ -f "$verdict" ]; then
      cat "$verdict"
    else
      echo "FAIL $label, $mode: no verdict"
    fi
    if [ -f "$verdict" ] && grep -q "^PASS" "$verdict"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
done

echo "top unit tests: $passed passed, $failed failed in $(( $(date +%s) - started )) s"
[ "$failed" -eq 0 ]
