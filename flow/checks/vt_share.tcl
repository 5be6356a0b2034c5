# usage: DESIGN=build/bgo_tile/placed.odb openroad -no_init -exit flow/checks/vt_share.tcl
#        DESIGN=NETLIST.v TOP=bgo_top openroad -no_init -exit flow/checks/vt_share.tcl
set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
if {![file exists $design]} {
  puts "FAIL vt_share: $design is missing"
  exit 1
}

# a database, or a netlist linked against the kit's and the project's views
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef build/bgo_tile/bgo_tile.lef] {
    if {[file exists $lef]} {
      read_lef $lef
    }
  }
  read_verilog $design
  link_design $::env(TOP)
}

# standard cells by threshold voltage, without fill, taps, decaps and blocks
array set count {LVT 0 RVT 0 SLVT 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    incr count([dict get {SL SLVT L LVT R RVT} $flavour])
  } else {
    lappend unknown [$inst getName]
  }
}

set cells [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
if {$cells == 0 || [llength $unknown]} {
  puts "FAIL vt_share: $cells cells of known flavour in $design, [llength $unknown] of none: [lrange $unknown 0 4]"
  exit 1
}
set share {}
foreach flavour {SLVT LVT RVT} {
  dict set share $flavour [expr {100.0 * $count($flavour) / $cells}]
}
set text [format "SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% of %d cells in %s" [dict get $share SLVT] \
  [dict get $share LVT] [dict get $share RVT] $cells $design]
if {[dict get $share SLVT] > 25.0} {
  puts "FAIL vt_share: $text, SLVT limit 25%"
  exit 1
}
puts "PASS vt_share: $text, SLVT limit 25%"
