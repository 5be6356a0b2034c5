#!/usr/bin/env bash
# usage: flow/checks/fourstate.sh [rtl folder], from the repository root
set -uo pipefail

rtl=${1:-rtl}
out=build/checks/fourstate
kit_seq=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p $out
rm -f $out/sim.vvp $out/sim.log

# design.json's list, from the given folder
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$rtl/#g")

# The folder is also a library, because the list leaves out modules that the other tools find by search path.
# The kit's own clock-gate model is read in place: Icarus takes it once its specify blocks are ignored.
iverilog -g2012 -o $out/sim.vvp -s fourstate_tb -y $rtl -Y .sv $files tb/macros/*.sv $kit_seq \
  flow/checks/fourstate_tb.sv > $out/compile.log 2>&1
status=$?
errors=$(grep -c ': error:' $out/compile.log)
if [ $status -ne 0 ] || [ ! -s $out/sim.vvp ]; then
  first=$(grep -m1 ': error:' $out/compile.log || head -1 $out/compile.log)
  echo "FAIL fourstate: Icarus cannot elaborate bgo_top from $rtl ($errors errors), first: $first"
  exit 1
fi

timeout 600 vvp -n $out/sim.vvp > $out/sim.log 2>&1
result=$(grep -m1 '^FOURSTATE ' $out/sim.log)
if [[ $result == "FOURSTATE PASS:"* ]]; then
  echo "PASS fourstate:${result#FOURSTATE PASS:}"
  exit 0
fi
result=${result:-FOURSTATE FAIL: no result line, see $out/sim.log}
echo "FAIL fourstate: ${result#FOURSTATE FAIL: }"
exit 1
