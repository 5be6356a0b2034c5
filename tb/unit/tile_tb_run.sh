#!/usr/bin/env bash
# usage: tb/unit/tile_tb_run.sh
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
build=$root/build/tile_unit
rtl=(rtl/bgo_pkg.sv rtl/bgo_tile.sv -y rtl)
waivers=(tb/unit/kit_waivers.vlt tb/unit/tile_lint.vlt)

cd "$root"
mkdir -p "$build"

# lint at both lane counts
for lanes in 2 1; do
  verilator --lint-only -Wall --quiet --timescale 1ns/1ps +define+BGO_LANES=$lanes \
    --top-module bgo_tile "${waivers[@]}" "${rtl[@]}" "$kit_cells"
done

# one build per lane count and tile id, a run without its summary line fails
status=0
passed=0
failed=0
for lanes in 2 1; do
  for tile in 5 0 7; do
    name=lanes${lanes}_tile${tile}
    verilator --binary --timing -j 4 --timescale 1ns/1ps \
      --x-initial unique --x-assign unique \
      +define+BGO_LANES=$lanes -GTILE_ID=$tile \
      --top-module tile_tb --Mdir "$build/$name" -o tile_tb \
      "${waivers[@]}" "${rtl[@]}" tb/unit/tile_tb.sv "$kit_cells" \
      > "$build/$name.build.log" 2>&1 \
      || { cat "$build/$name.build.log"; exit 1; }
    "$build/$name/tile_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+1 \
      > "$build/$name.log" 2>&1 || status=1
    cat "$build/$name.log"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$name.log" || true)
    if [ -z "$summary" ]; then
      failed=$((failed + 1))
      status=1
    else
      set -- $summary
      passed=$((passed + $1))
      failed=$((failed + $3))
    fi
  done
done

echo "total: $passed passed, $failed failed"
exit $status
