#!/usr/bin/env bash
# usage: flow/checks/lanes1.sh [rtl folder], from the repository root
set -uo pipefail

rtl=${1:-rtl}
out=build/checks/lanes1
kit_seq=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p $out
rm -f $out/obj/bench $out/run_*.log

# bench and its runs from design.json
read_design() {
  python3 -c "import json; d = json.load(open('design.json')); print('\n'.join($1))"
}
files=$(read_design "d['files'] + d['bench']['files']" | sed "s#^rtl/#$rtl/#")
top=$(read_design "[d['bench']['top']]")
mapfile -t runs < <(read_design "d['bench']['plusargs']")

# one-lane build, with the kit's clock-gate model
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-SPECIFYIGN +define+BGO_LANES=1 --x-initial unique --x-assign unique -O1 \
  --Mdir $out/obj --top-module $top -o bench -y $rtl $kit_seq tb/macros/*.sv $files > $out/build.log 2>&1
if [ ! -x $out/obj/bench ]; then
  echo "FAIL lanes1: the one-lane bench does not build from $rtl, $(grep -m1 '%Error' $out/build.log)"
  exit 1
fi

# every run, four at a time
for index in "${!runs[@]}"; do
  (timeout 300 $out/obj/bench +verilator+seed+1 ${runs[$index]} > $out/run_$index.log 2>&1) &
  if (( (index + 1) % 4 == 0 )); then wait; fi
done
wait

failed=()
for index in "${!runs[@]}"; do
  if ! grep -q '^BENCH PASS' $out/run_$index.log; then
    failed+=("${runs[$index]}")
  fi
done
for index in "${!runs[@]}"; do
  grep '^FIGURE' $out/run_$index.log | sed "s/^/${runs[$index]}: /"
done
if [ ${#failed[@]} -ne 0 ]; then
  echo "FAIL lanes1: ${#failed[@]} of ${#runs[@]} runs without BENCH PASS at LANES = 1 from $rtl: ${failed[*]}"
  exit 1
fi
echo "PASS lanes1: ${#runs[@]} of ${#runs[@]} runs end with BENCH PASS at LANES = 1 from $rtl"
