# usage: sta -no_init -exit flow/checks/clock_insertion.tcl, from the repository root, after clock tree synthesis
# TOP_NETLIST, TILE_NETLIST, TOP_SPEF and TILE_SPEF name other files, PARASITICS=none leaves out the SPEF.
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc spef {level} {
  set file build/bgo_$level/final_[setting CLOCK_CORNER slow].spef
  if {![file exists $file]} {
    set file build/bgo_$level/final.spef
  }
  return [setting [string toupper $level]_SPEF $file]
}

set top_netlist [setting TOP_NETLIST build/bgo_top/final.v]
set tile_netlist [setting TILE_NETLIST build/bgo_tile/final.v]
set parasitics [expr {[setting PARASITICS read] ne "none"}]
set needed [list $top_netlist $tile_netlist]
if {$parasitics} {
  lappend needed [spef top] [spef tile]
}
foreach file $needed {
  if {![file exists $file]} {
    puts "FAIL clock_insertion: $file is missing"
    exit 1
  }
}

# flat design at one corner, the slow one unless CLOCK_CORNER names fast, functional mode
set corner [setting CLOCK_CORNER slow]
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name date
    read_liberty $lib_dir/asap7sc7p5t_${name}_${vt}_${process}_nldm_$date
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_verilog $tile_netlist
read_verilog $top_netlist
link_design bgo_top
if {$parasitics} {
  read_spef [spef top]
  for {set k 0} {$k < 8} {incr k} {
    read_spef -path u_tile_$k [spef tile]
  }
  source [file join [file dirname [info script]] annotation.tcl]
  lassign [annotation_gaps] loaded loadless first
  if {$loaded} {
    puts "FAIL clock_insertion: the SPEF leaves $loaded drivers with loads unannotated, first $first"
    exit 1
  }
  puts "annotation: every driver with a load has parasitics, $loadless drivers have no load"
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/constraints/bgo_top.sdc

# A built tree leaves the clk port and each tile's clk pin with a few root buffers. Without one, their nets
# reach the registers and gates directly, and the latencies below would be those of ideal wires.
set roots clk
for {set k 0} {$k < 8} {incr k} {
  lappend roots u_tile_$k/clk
}
foreach name $roots {
  set sinks [llength [get_pins -of_objects [get_nets $name]]]
  if {$sinks > 16} {
    puts "FAIL clock_insertion: no clock tree is built, the net $name reaches $sinks pins directly"
    exit 1
  }
}

# insertion delay to every register on clk, the port's driver included
set latest 0.0
set latest_pin ""
set port_registers {}
set tile_registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL clock_insertion: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set name [get_full_name $pin]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {[regexp {^(u_tile_[0-7])/(\w+_port|res_valid|res_data)[\[$]} $name -> tile]} {
    dict lappend port_registers $tile $arrival
  }
  if {[regexp {^(u_tile_[0-7])/} $name -> tile]} {
    dict lappend tile_registers $tile $arrival
  }
}

# insertion delay to each tile's registers, least and most of the late arrivals
foreach tile [lsort [dict keys $tile_registers]] {
  set times [dict get $tile_registers $tile]
  puts [format "%s: %d registers, insertion %.1f to %.1f ps at %s" $tile [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $corner]
}

# mean and latest insertion of each clock, for the integration notes
foreach clock {clk hclk} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend times $arrival
    }
  }
  if {![llength $times]} {
    puts "FAIL clock_insertion: no register on $clock"
    exit 1
  }
  puts [format "clock %s: %d registers, mean %.1f ps, latest %.1f ps at %s" $clock [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] $corner]
}

# skew at each tile's port registers
foreach tile [lsort [dict keys $port_registers]] {
  set times [dict get $port_registers $tile]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%s: %d port registers, latency %.1f to %.1f ps, skew %.1f ps" $tile [llength $times] \
    $low $high [expr {$high - $low}]]
}
if {[dict size $port_registers] != 8} {
  puts "FAIL clock_insertion: port registers found in [dict size $port_registers] of 8 tiles"
  exit 1
}

set text [format "insertion delay at most %.1f ps, at %s, at %s, limit 595 ps" $latest $latest_pin $corner]
if {!$parasitics} {
  puts "FAIL clock_insertion: no parasitics read, so this is a trial and no result; $text"
  exit 1
}
if {$latest > 595.0} {
  puts "FAIL clock_insertion: $text"
  exit 1
}
puts "PASS clock_insertion: $text"
