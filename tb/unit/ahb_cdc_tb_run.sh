#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/unit/ahb_cdc
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-ZERODLY -Wno-SPECIFYIGN \
  --top-module ahb_cdc_tb --Mdir "$build/obj" -o ahb_cdc_tb \
  tb/unit/ahb_lint.vlt rtl/bgo_pkg.sv rtl/bgo_sync.sv rtl/bgo_reset_sync.sv rtl/bgo_clock_gate.sv \
  rtl/bgo_cdc.sv rtl/bgo_ahb.sv "$kit_cells" tb/unit/ahb_cdc_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

"$build/obj/ahb_cdc_tb" +verilator+quiet | tail -n 3
