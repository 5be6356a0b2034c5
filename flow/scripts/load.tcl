set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# threshold voltages, as the level was synthesized
set config_file [open flow/$level/config.mk]
regexp -line {^export ASAP7_USE_VT\s*=\s*(.+)$} [read $config_file] -> vts
close $config_file
set vts [string trim $vts]

# libraries at the slow and fast corners, or at the one that a view is written for
source $platform/liberty_suppressions.tcl
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $vts {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] name date
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${name}_${vt}_${process}_nldm_$date
    }
  }
}

# The memories have one typical view, derated in the sdc. OpenSTA reads a library once, so each corner
# gets a run-time copy under a name of its own.
set macro_lefs {}
if {$level eq "bgo_top"} {
  foreach ram {fakeram_256x64 fakeram7_128x64} {
    set source [open $lib_dir/$ram.lib]
    set text [read $source]
    close $source
    foreach corner $corners {
      set copy [open $build/${ram}_$corner.lib w]
      puts -nonewline $copy [regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)"]
      close $copy
      read_liberty -corner $corner $build/${ram}_$corner.lib
    }
    lappend macro_lefs $platform/lef/$ram.lef
  }
  foreach corner $corners {
    read_liberty -corner $corner build/bgo_tile/bgo_tile_$corner.lib
  }
  lappend macro_lefs build/bgo_tile/bgo_tile.lef
}

# design, from the netlist at the floorplan and from the previous stage after it
if {$::env(STAGE_INPUT) eq "netlist"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_verilog $build/synth.v
  link_design $level
} else {
  read_db $build/$::env(STAGE_INPUT).odb
}

# constraints, where a name that matches nothing stops the stage
# Once the tree is built, clocks are propagated and the port budgets count from the registers' mean
# clock arrival.
set stages_before_tree {netlist floorplan scan macros pins taps pdn global_place stitch placed}
if {$::env(STAGE_INPUT) ni $stages_before_tree} {
  set ::clock_tree_built 1
}
set sdc_file flow/constraints/$level.sdc
tee -variable sdc_messages [list read_sdc $sdc_file]
if {[regexp -line {^.*STA-[0-9]+.*$} $sdc_messages message]} {
  error "$sdc_file: $message"
}

# The kit's libraries carry no fanout limit, so the flow sets one to have scan_en and the resets buffered.
set_max_fanout 24 [current_design]

# parasitics estimate, with the clock on M5 where the tree will be built
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# cells kept out of synthesis stay out of repair
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4*}]

# Fails on a timing endpoint or register without constraints. Until the chains are stitched, the SI pins
# of the scan flops are open and the scan ports of the tiles and the top carry no timing, and those alone
# are passed over.
proc check_constraints {} {
  set stitched 0
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
      set stitched 1
      break
    }
  }
  set passed_over 0
  tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks}
  set faults {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $line]} {
      continue
    }
    if {!$stitched && ([file tail $name] eq "SI" || [regexp {(^|/)scan_(in|out)\[[0-9]+\]$} $name])} {
      incr passed_over
      continue
    }
    lappend faults $name
  }

  # A port with only a -min or only a -max delay passes check_setup, so both sides are looked for in the
  # constraints as the timer holds them.
  set written $::build/constraints_check.sdc
  write_sdc $written
  set sides {}
  set source [open $written]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{(.+)\}\]} $line -> direction port]} {
      foreach side {min max} {
        if {[string match "* -$side *" $line] || ![regexp { -(min|max) } $line]} {
          dict set sides $port $side 1
        }
      }
    }
  }
  close $source
  file delete $written
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    foreach side {min max} {
      if {![dict exists $sides $name $side]} {
        lappend faults "$name (no -$side delay)"
      }
    }
  }
  if {[llength $faults]} {
    error "constraints: [llength $faults] unconstrained or unclocked items, first [lrange $faults 0 4]"
  }
  puts "constraints: every endpoint constrained, $passed_over scan pins of unstitched chains passed over"
}

# Fails on a block outside the die or over another block.
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "[$inst getName] not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "[$inst getName] outside the die"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "macros: [join $faults {, }]"
  }
  puts "macros: [llength $macros] placed legally"
}
