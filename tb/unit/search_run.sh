#!/bin/bash
# Search unit testbenches
# Usage: tb/unit/search_run.sh [bench ...]   (from the repository root; default: every bench)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SEARCH_OUT:-$root/build/search/unit}
mkdir -p "$out/model"

# Model the kit's clock gate behaviourally for simulation only
model=$out/model/sg13g2_slgcp_1.v
cat > "$model" <<'MODEL'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  /* verilator lint_off LATCH */
  reg enable_latch;
  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

benches=${*:-"search_phase_table_tb search_code_generator_tb search_bit_decision_tb search_interpolator_tb search_matched_filter_tb search_merge_tb search_despreader_tb search_top_tb search_model_tb"}

# Write the reference model's vectors for search_model_tb
cd "$root"
case " $benches " in
  *" search_model_tb "*)
    echo "== search_model_tb: writing the model's vectors"
    python3 "$root/tb/unit/search_model_vectors.py" "$out/vectors" || exit 1
    ;;
esac
# SEARCH_RTL points at another copy of the search RTL, such as one with a fault put in
rtl_dir=${SEARCH_RTL:-$root/rtl}
rtl="$rtl_dir/acq_search.sv $(ls $rtl_dir/search_*.sv | tr '\n' ' ') $root/rtl/acq_clock_gate.sv $rtl_dir/acq_broadcast.sv"
failed=0
for bench in $benches; do
  echo "== $bench: building"
  rm -rf "$out/$bench"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
       -Mdir "$out/$bench" -o "$bench" "$root/tb/unit/search_reference_pkg.sv" $rtl "$model" \
       "$root/tb/unit/$bench.sv" > "$out/$bench.build.log" 2>&1; then
    echo "== $bench: FAIL (build, see $out/$bench.build.log)"
    failed=$((failed + 1))
    continue
  fi
  echo "== $bench: running"
  "$out/$bench/$bench" | tee "$out/$bench.log"
  if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -qx PASS "$out/$bench.log" || grep -q 'FAIL' "$out/$bench.log"; then
    echo "== $bench: FAIL"
    failed=$((failed + 1))
  else
    echo "== $bench: PASS"
  fi
done
echo "search unit benches: $failed failed"
[ "$failed" -eq 0 ]
