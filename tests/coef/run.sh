#!/bin/bash
# ============================================================
# run.sh
# Builds and sweeps the coefficient-path unit testbench
# ============================================================

set -e
cd "$(dirname "$0")/../.."

build=build/coef/unit
mkdir -p "$build"

rtl="rtl/qrm_pkg.sv rtl/qrm_coef_pkg.sv rtl/qrm_clock_gate.sv rtl/qrm_sram_256x64.sv
     rtl/qrm_coef_writer.sv rtl/qrm_tb_map.sv rtl/qrm_coef_reader.sv rtl/qrm_weight_fetch.sv
     rtl/qrm_unit_queue.sv rtl/qrm_beat_former.sv rtl/qrm_group_params.sv
     rtl/qrm_chroma_mapper.sv rtl/qrm_output_stage.sv rtl/qrm_coef_path.sv"
models="tests/coef/models/qrm_requant.sv tests/coef/models/ICGx2_ASAP7_75t_R.sv
        tests/coef/models/fakeram_256x64.sv"

for lanes in 4 5 6; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Irtl \
    --top-module qrm_coef_path_tb -GN=$lanes -Mdir "$build/n$lanes" \
    $rtl $models tests/coef/qrm_coef_path_tb.sv > "$build/n$lanes.log" 2>&1
done

passed=0
failed=0
for lanes in 4 5 6; do
  for group in 0 1 2; do
    for source in "" "+avc"; do
      for target in "" "+vvc"; do
        for mode in "" "+stalls +gaps" "+full"; do
          for seed in 1 2 3; do
            result=$("$build/n$lanes/Vqrm_coef_path_tb" +seed=$seed +group=$group $source $target $mode | grep "passed,")
            if [ "$result" = "1 passed, 0 failed" ]; then
              passed=$((passed + 1))
            else
              failed=$((failed + 1))
              echo "FAIL N=$lanes group=$group $source $target $mode seed=$seed"
            fi
          done
        done
      done
    done
  done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
