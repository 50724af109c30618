#!/bin/bash
# ============================================================
# run.sh
# Top-level bench at four, five and six lanes
# ============================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/lanes
mkdir -p "$build"
python3 tests/gen_cases.py --lanes 5 6 > "$build/cases.log"

# The bench takes the design's default lane count, so each build reads a copy
# of the top with that default changed. The bench finds N in the ID register.
runs=(
  "+test=workload"
  "+test=cases +set=pairs +seed=1"
  "+test=cases +set=edges +seed=2"
  "+test=cases +set=extremes +seed=3"
  "+test=cases +set=groups +seed=4"
  "+test=handover"
  "+test=rate"
)
passed=0
failed=0
for lanes in 4 5 6; do
  folder="$build/n$lanes"
  mkdir -p "$folder"
  sed "s/parameter int N_LANES = 4/parameter int N_LANES = $lanes/" rtl/rivoli_qrm.sv > "$folder/rivoli_qrm.sv"
  grep -q "N_LANES = $lanes" "$folder/rivoli_qrm.sv"

  sources=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if not f.endswith('rivoli_qrm.sv')))")
  sed "s/(wd_in) | (mem\[addr_in\])/wd_in/" "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$folder/fakeram_256x64.v"
  sed "s/(wd_in) | (mem\[addr_in\])/wd_in/" "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v" > "$folder/fakeram7_256x32.v"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module rivoli_qrm_tb -Mdir "$folder/obj" -o simv \
    $sources "$folder/rivoli_qrm.sv" "$folder/fakeram_256x64.v" "$folder/fakeram7_256x32.v" \
    tests/qp/icg_model.sv tb/qrm_tb_pkg.sv tb/rivoli_qrm_tb.sv > "$folder/build.log" 2>&1

  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    if timeout 120 "$folder/obj/simv" $run +period_ns=0.893 > "$folder/$name.log" 2>&1 \
       && grep -q "^BENCH PASS" "$folder/$name.log" && ! grep -q "BENCH FAIL" "$folder/$name.log"; then
      passed=$((passed + 1))
      echo "PASS  n$lanes $run  $(grep -h '^FIGURE coefficients\|^RATE' "$folder/$name.log" || true)"
    else
      failed=$((failed + 1))
      echo "FAIL  n$lanes $run  (see $folder/$name.log)"
      grep -h '^ERROR\|^RATE' "$folder/$name.log" | head -5 | sed 's/^/      /' || true
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
