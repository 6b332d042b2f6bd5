#!/bin/bash
# Partition unit testbenches
# Usage: tb/unit/part_run.sh [bench ...]   (from any folder; default: every bench)
# Each bench runs in the four-state simulator with the kit's own cell and memory models, so no model of
# the clock gate or the memories is needed. The partition bench runs every test in turn.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${PART_OUT:-$root/build/part/unit}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
seed=${PART_SEED:-1}
mkdir -p "$out"

benches=${*:-"part_sine_table_tb part_fft_tb part_partition_tb"}

# List the kit's models, the RTL and a bench
write_list() {
  local bench=$1
  local list=$out/$bench.f
  {
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    for file in acq_clock_gate acq_reset_sync acq_tp_mem part_sine_table part_complex_multiply part_rotator \
                part_fft_butterfly part_fft part_power part_pass_control part_accumulator part_screen acq_part; do
      echo "$root/rtl/$file.sv"
    done
    echo "$root/tb/unit/$bench.sv"
  } > "$list"
  echo "$list"
}

passed=0
failed=0
for bench in $benches; do
  echo "== $bench: running, seed $seed"
  list=$(write_list "$bench")
  "$root/tools/four_state.sh" "$bench" "$seed" "$list" > "$out/$bench.log" 2>&1
  code=$?
  grep -E "^(test |search of|[0-9]+ (entries|bins|frames)|first record)" "$out/$bench.log" | sed "s/^/   /"
  if [ $code -eq 0 ] && tail -5 "$out/$bench.log" | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" "$out/$bench.log"; then
    echo "== $bench: PASS"
    passed=$((passed + 1))
  else
    grep -m 5 "BENCH FAIL\|rror" "$out/$bench.log" | sed "s/^/   /"
    echo "== $bench: FAIL (exit $code, see $out/$bench.log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
