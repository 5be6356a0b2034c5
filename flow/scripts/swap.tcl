# Setup repair on the routed top by threshold voltage alone. Every cell of a path under the margin at SS
# in mode func takes its SLVT twin, whose layout differs from its own only in the implant layers, so no
# wire moves. Hold buffers and cells that are SLVT already are left as they are.
# Sign-off picks the register whose clock arrival is nearest the mean as the reference of the port
# budgets, with the parasitics read first. load.tcl reads the constraints before any parasitics, and in
# run top-25 the final stage's reference at SS lay 29 ps earlier than sign-off's, so this stage reads the
# libraries, the database and its parasitics first and the constraints last, one corner a session.
# With SWAP_CHECK=fast the script times hold at FF through the swapped cells of the stage's output
# instead, and stops if any path there is under the hold margin.
set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8
set corner slow
if {[info exists ::env(SWAP_CHECK)]} {
  set corner $::env(SWAP_CHECK)
}
set stage_output $::env(STAGE_OUTPUT)
set setup_margin 10.0
set hold_margin 5.0

set config_file [open flow/$level/config.mk]
regexp -line {^export ASAP7_USE_VT\s*=\s*(.+)$} [read $config_file] -> vts
close $config_file

source $platform/liberty_suppressions.tcl
set process [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt [string trim $vts] {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name date
    read_liberty $lib_dir/asap7sc7p5t_${name}_${vt}_${process}_nldm_$date
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty build/bgo_tile/bgo_tile_$corner.lib

if {$corner eq "slow"} {
  read_db $build/$::env(STAGE_INPUT).odb
} else {
  read_db $build/$stage_output.odb
}
set spef $build/${stage_output}_before.spef
if {$corner eq "slow"} {
  set ::env(EXTRACT_DB) $build/$::env(STAGE_INPUT).odb
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -threads 8 -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr
}
read_spef $spef

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc

set list_file $build/${stage_output}_cells.txt

# hold at FF through the swapped cells
if {$corner eq "fast"} {
  set file [open $list_file]
  set names [string trim [read $file]]
  close $file
  set pins {}
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "swap: no cell $name of $list_file in the design"
    }
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
  set worst ""
  if {[llength $pins]} {
    set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1 -sort_by_slack]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    report_checks -path_delay min -through $pins -fields {fanout cap slew} -digits 1
  }
  puts [format "swap: worst hold at FF through the %d swapped cells %s ps" [llength $names] $worst]
  if {$worst ne "" && $worst < $hold_margin} {
    error "swap: hold at FF through the swapped cells under $hold_margin ps"
  }
  exit
}

# the SLVT twin of a cell, or none
set db [ord::get_db]
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} name]} {
    return ""
  }
  set twin [$::db findMaster $name]
  if {$twin eq "NULL"} {
    return ""
  }
  return $name
}

proc paths_under_margin {} {
  find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::setup_margin -sort_by_slack
}

set before {}
foreach path [paths_under_margin] {
  dict set before [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
puts "swap: [dict size $before] endpoints under $setup_margin ps at SS"

set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach path [paths_under_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[regexp {(^|/)hold[0-9]+$} $name] || [lsearch -exact $swapped $name] >= 0} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      set twin [slvt_twin $master]
      if {$twin eq ""} {
        continue
      }
      puts "swap:   $name [$master getName] -> $twin"
      replace_cell $cell [get_lib_cells */$twin]
      lappend swapped $name
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}

set after {}
foreach path [paths_under_margin] {
  dict set after [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
dict for {endpoint slack} $before {
  set now [expr {[dict exists $after $endpoint] ? [format %.1f [dict get $after $endpoint]] : "over margin"}]
  puts [format "swap:   %s %.1f ps -> %s" $endpoint $slack $now]
}
puts "swap: [llength $swapped] cells made SLVT, [dict size $after] endpoints left under $setup_margin ps at SS"
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1
if {[llength $swapped]} {
  report_checks -path_delay min -through [get_pins -of_objects [get_cells $swapped] -filter "direction == output"] \
    -digits 1
}

set file [open $list_file w]
puts $file [join $swapped "\n"]
close $file
write_db $build/$stage_output.odb

set ::env(SWAP_CHECK) fast
exec openroad -no_init -threads 8 -exit flow/scripts/swap.tcl >@ stdout 2>@ stderr
