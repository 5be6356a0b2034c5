#!/usr/bin/env bash
# usage: tb/unit/arith_synth_estimate.sh bgo_fma|bgo_divsqrt
# quick yosys mapping and opensta check at the ss corner, ideal clock
set -euo pipefail

top=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
out=$root/build/unit/synth/$top
lib=$root/build/unit/lib
mkdir -p "$out" "$lib"
cd "$root"

case $top in
  bgo_fma)
    sources="rtl/bgo_csa.sv rtl/bgo_lzc.sv rtl/bgo_compound_add.sv rtl/bgo_clock_gate.sv rtl/bgo_fma.sv"
    ;;
  bgo_divsqrt)
    sources="rtl/bgo_clock_gate.sv rtl/bgo_divsqrt.sv"
    ;;
  *)
    echo "unknown top $top" >&2
    exit 2
    ;;
esac

# liberty files are unpacked into the build folder, never into the repository
for group in AO OA SIMPLE INVBUF; do
  packed=$(ls "$nldm"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz)
  plain=$lib/$(basename "$packed" .gz)
  [ -s "$plain" ] || gunzip -c "$packed" > "$plain"
done
seq_lib=$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
libs="$seq_lib $(ls "$lib"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_SS_nldm_*.lib | tr '\n' ' ')"
abc_libs=""
for file in $libs; do
  abc_libs="$abc_libs -liberty $file"
done

# the kit keeps its half-size cells and scan flops out of synthesis, and DFFHQx4
# is left out as in the block flow, because it has no scan twin
# synth runs without its own abc pass, whose area mapping turned the wide adders
# into ripple chains, and abc then maps once with the flow's speed script
cat > "$out/abc.constr" <<CONSTR
set_driving_cell BUFx2_ASAP7_75t_R
set_load 3.898
CONSTR
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use *SDF* -dont_use *ICG* -dont_use DFFHQx4*"
cat > "$out/synth.ys" <<YOSYS
read_liberty -lib $seq_lib
read_slang $sources --top $top
synth -top $top -flatten -noabc
dfflibmap -liberty $seq_lib $dont_use
abc -script $FLOW_HOME/scripts/abc_speed.script -constr $out/abc.constr $abc_libs $dont_use
opt_clean -purge
rename -wire -suffix _reg t:DFF*
stat $(for file in $libs; do printf -- '-liberty %s ' "$file"; done)
write_verilog -noattr $out/netlist.v
YOSYS
yosys -m slang -q -l "$out/synth.log" "$out/synth.ys"

cat > "$out/sta.tcl" <<STA
foreach file {$libs} {
  read_liberty \$file
}
read_verilog $out/netlist.v
link_design $top
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 5 [all_outputs]
report_checks -path_delay max -group_path_count 1 -digits 1
# register groups are told apart by the clock gate that drives them
set groups [list [list clk [get_nets clk]]]
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  lappend groups [list [get_full_name \$gate] [get_nets -of_objects [get_pins [get_full_name \$gate]/GCLK]]]
}
foreach group \$groups {
  lassign \$group label net
  set data_pins {}
  foreach clock_pin [get_pins -quiet -of_objects \$net] {
    set name [get_full_name \$clock_pin]
    if {[string match */CLK \$name]} {
      set data_pin [get_pins -quiet [string range \$name 0 end-4]/D]
      if {[llength \$data_pin] > 0} {
        lappend data_pins \$data_pin
      }
    }
  }
  if {[llength \$data_pins] == 0} {
    puts "error: group \$label has no flip-flops"
    exit 1
  }
  set worst [lindex [find_timing_paths -path_delay max -to \$data_pins] 0]
  set summary [format "group %-18s %4d flops, arrival %6.1f ps, slack %6.1f ps" \$label [llength \$data_pins] \
    [expr {[\$worst data_arrival_time] * 1e12}] [expr {[\$worst slack] * 1e12}]]
  report_checks -path_delay max -to \$data_pins -fields {fanout cap slew} -digits 1
  puts \$summary
}
report_tns -digits 1
report_wns -digits 1
report_check_types -max_slew -max_capacitance -violators
STA
sta -no_init -no_splash -threads 4 -exit "$out/sta.tcl" > "$out/sta.log" 2>&1

grep -E "^ +[0-9]+ +[0-9.]+ cells$" "$out/synth.log" | tail -1
grep -E "^(group|tns|wns)" "$out/sta.log"

# no timing report or a negative slack fails the estimate
wns=$(awk '/^wns max/ {print $3}' "$out/sta.log")
if [ -z "$wns" ] || awk -v wns="$wns" 'BEGIN {exit !(wns < 0)}'; then
  echo "timing estimate failed for $top"
  exit 1
fi
