#!/usr/bin/env bash
# usage: tb/unit/arith_tb_run.sh [fma|divsqrt]...   (both when none given)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
build=$root/build/unit
units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  units=(fma divsqrt)
fi
mkdir -p "$build"
cd "$root"

# the committed vectors must match what the generator writes today
python3 tb/unit/gen_vectors.py --out "$build/vectors" > /dev/null
for unit in "${units[@]}"; do
  for kind in directed random; do
    if ! cmp -s "$build/vectors/${unit}_$kind.hex" "tests/cases/unit/${unit}_$kind.hex"; then
      echo "tests/cases/unit/${unit}_$kind.hex is stale, rerun python3 tb/unit/gen_vectors.py"
      echo "0 passed, 1 failed"
      exit 1
    fi
  done
done

status=0
passed=0
failed=0
for unit in "${units[@]}"; do
  case $unit in
    fma)
      sources=(rtl/bgo_csa.sv rtl/bgo_lzc.sv rtl/bgo_compound_add.sv rtl/bgo_clock_gate.sv rtl/bgo_fma.sv tb/unit/fma_tb.sv)
      ;;
    divsqrt)
      sources=(rtl/bgo_clock_gate.sv rtl/bgo_divsqrt.sv tb/unit/divsqrt_tb.sv)
      ;;
    *)
      echo "unknown unit $unit" >&2
      exit 2
      ;;
  esac

  verilator --binary --timing -j 4 -Wall --timescale 1ns/1ps \
    --top-module "${unit}_tb" --Mdir "$build/$unit" -o "${unit}_tb" \
    tb/unit/kit_waivers.vlt "${sources[@]}" "$kit_cells" > "$build/$unit.build.log" 2>&1 \
    || { cat "$build/$unit.build.log"; echo "0 passed, 1 failed"; exit 1; }

  log=$build/$unit.run.log
  "$build/$unit/${unit}_tb" +verilator+quiet \
    +vectors0="tests/cases/unit/${unit}_directed.hex" \
    +vectors1="tests/cases/unit/${unit}_random.hex" > "$log" 2>&1 || status=1
  cat "$log"

  # a bench that ends without its count line has failed
  counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
  if [ -z "$counts" ]; then
    status=1
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$counts" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$counts" | cut -d' ' -f3)))
done

if [ $status -ne 0 ] && [ $failed -eq 0 ]; then
  failed=1
fi
echo "${passed} passed, ${failed} failed"
exit $status
