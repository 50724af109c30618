#!/bin/bash
# ============================================================
# run.sh
# Read-data capture with the SRAM clocks ungated
# ============================================================

# The SRAM wrappers gate each macro's clock with its access enable, so an
# idle macro holds its read data, and a capture one cycle late would still
# see the right word. The platform's model drives X on every edge without
# an access, so this bench builds the top with the gates bypassed and
# expects it to pass. It must fail with read data one cycle late.
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/sram_capture
rm -rf "$build"
mkdir -p "$build"

sources=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if 'qrm_sram_' not in f))")
runs=(
  "+test=workload"
  "+test=cases +set=pairs +seed=1"
  "+test=cases +set=groups +seed=4"
)

# wrapper copies: ungated, and ungated with read data one cycle late
variant() {
  local folder=$1 late=$2
  mkdir -p "$folder"
  for width in 32 64; do
    sed "s/\.clk     (macro_clk),/.clk     (clk),/" "rtl/qrm_sram_256x$width.sv" > "$folder/qrm_sram_256x$width.sv"
    grep -q "\.clk     (clk)," "$folder/qrm_sram_256x$width.sv"
    if [ "$late" = late ]; then
      sed -i -e "s/\.rd_out  (read_data)/.rd_out  (late_data)/" \
        -e "s/^endmodule/  logic [$((width - 1)):0] late_data;\n  always_ff @(posedge clk) read_data <= late_data;\nendmodule/" \
        "$folder/qrm_sram_256x$width.sv"
      grep -q "late_data;" "$folder/qrm_sram_256x$width.sv"
    fi
  done
  for macro in fakeram_256x64 fakeram7_256x32; do
    sed "s/(wd_in) | (mem\[addr_in\])/wd_in/" "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$folder/$macro.v"
    grep -q "rd_out <= 'x" "$folder/$macro.v"
  done
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module rivoli_qrm_tb -Mdir "$folder/obj" -o simv \
    $sources "$folder"/qrm_sram_256x*.sv "$folder/fakeram_256x64.v" "$folder/fakeram7_256x32.v" \
    tests/qp/icg_model.sv tb/qrm_tb_pkg.sv tb/rivoli_qrm_tb.sv > "$folder/build.log" 2>&1
}

# count of passing runs of one build
passes() {
  local folder=$1 count=0
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    if timeout 120 "$folder/obj/simv" $run +period_ns=0.893 > "$folder/$name.log" 2>&1 \
       && grep -q "^BENCH PASS" "$folder/$name.log" && ! grep -q "BENCH FAIL" "$folder/$name.log"; then
      count=$((count + 1))
      echo "PASS  $(basename "$folder") $run" >&2
    else
      echo "FAIL  $(basename "$folder") $run  (see $folder/$name.log)" >&2
    fi
  done
  echo "$count"
}

variant "$build/ungated" on_time
variant "$build/late" late
ungated=$(passes "$build/ungated")
late=$(passes "$build/late")
echo "ungated SRAM clocks: $ungated of ${#runs[@]} runs pass; read data one cycle late: $late of ${#runs[@]} pass"
if [ "$ungated" -ne "${#runs[@]}" ]; then
  echo "FAIL sram_capture the bench fails with the SRAM clocks ungated"
  exit 1
fi
if [ "$late" -ne 0 ]; then
  echo "FAIL sram_capture a late read-data capture passes $late runs"
  exit 1
fi
echo "PASS sram_capture"
