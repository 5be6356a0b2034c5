#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/unit/factor
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# the committed cases must match what the generator writes today
python3 tb/unit/gen_factor_cases.py "$build/factor_cases.hex" > /dev/null
if ! cmp -s "$build/factor_cases.hex" tests/cases/unit/factor_cases.hex; then
  echo "tests/cases/unit/factor_cases.hex is stale, rerun python3 tb/unit/gen_factor_cases.py tests/cases/unit/factor_cases.hex"
  echo "0 passed, 1 failed"
  exit 1
fi

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
  --top-module factor_tb --Mdir "$build/obj" -o factor_tb \
  tb/unit/kit_waivers.vlt -y rtl rtl/bgo_pkg.sv rtl/bgo_factor.sv tb/unit/factor_tb.sv "$kit_cells" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

"$build/obj/factor_tb" +verilator+quiet +cases=tests/cases/unit/factor_cases.hex | tee "$build/run.log"
if [ "$(tail -n 1 "$build/run.log")" != "PASS" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
