# usage: sta -no_init -exit flow/checks/flat_timing.tcl, from the repository root
# TOP_NETLIST, TILE_NETLIST, TOP_SPEF and TILE_SPEF name other files, PARASITICS=none leaves out the SPEF.
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set out build/checks/flat_timing
set top_netlist [setting TOP_NETLIST build/bgo_top/final.v]
set tile_netlist [setting TILE_NETLIST build/bgo_tile/final.v]
set parasitics [expr {[setting PARASITICS read] ne "none"}]

# per-corner parasitics where they exist, of level top or tile
proc spef {level corner} {
  set file build/bgo_$level/final_$corner.spef
  if {![file exists $file]} {
    set file build/bgo_$level/final.spef
  }
  return [setting [string toupper $level]_SPEF $file]
}

if {![info exists ::env(FLAT_MODE)]} {

  # one session for each mode and corner
  set needed [list $top_netlist $tile_netlist]
  if {$parasitics} {
    foreach corner {slow fast} {
      lappend needed [spef top $corner] [spef tile $corner]
    }
  }
  foreach file $needed {
    if {![file exists $file]} {
      puts "FAIL flat_timing: $file is missing"
      exit 1
    }
  }
  file mkdir $out
  set worst {}
  set failed {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set log $out/${mode}_$corner.log
      catch {exec sta -no_init -no_splash -threads 4 -exit [info script] > $log 2>@1}
      set stream [open $log]
      set lines [split [read $stream] "\n"]
      close $stream
      foreach line [lsearch -all -inline -regexp $lines {^(holdclass|reference) }] {
        puts $line
      }
      set found [lsearch -all -inline -regexp $lines {^(flat|regfile|annotation) }]
      if {![llength [lsearch -inline -regexp $found {^flat }]]} {
        puts "FAIL flat_timing: no result from the $mode $corner session, see $log"
        exit 1
      }
      foreach line $found {
        puts $line
        set pairs [lrange $line 3 end]
        if {[lindex $line 0] eq "annotation"} {
          if {[lindex $line 3] != 0} {
            lappend failed "$mode $corner [lrange $line 3 end]"
          }
          continue
        } elseif {[lindex $line 0] eq "regfile"} {
          set pairs [lrange $line 4 end]
        }
        foreach {name value} $pairs {
          set previous [expr {[dict exists $worst $name] ? [dict get $worst $name] : $value}]
          if {[string is double -strict $value] && [string is double -strict $previous]} {
            dict set worst $name [expr {min($previous, $value)}]
          } else {
            dict set worst $name none
          }
        }
      }
    }
  }

  # every slack at least zero, in ps
  dict for {name value} $worst {
    if {$value eq "none" || $value < 0} {
      lappend failed "$name $value"
    }
  }
  set text "worst [join [lmap {name value} $worst {format {%s %s} $name $value}] {, }] ps"
  if {!$parasitics} {
    puts "FAIL flat_timing: no parasitics read, so this is a trial and no result; $text"
    exit 1
  }
  if {[llength $failed]} {
    puts "FAIL flat_timing: [join $failed {, }]; $text"
    exit 1
  }
  puts "PASS flat_timing: $text"
  exit 0
}

# session: libraries of one corner, the tile's own netlist under each instance
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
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
  read_spef [spef top $corner]
  for {set k 0} {$k < 8} {incr k} {
    read_spef -path u_tile_$k [spef tile $corner]
  }
  source [file join [file dirname [info script]] annotation.tcl]
  lassign [annotation_gaps] loaded loadless first
  puts "annotation $mode $corner $loaded drivers with loads and without parasitics $first,\
    $loadless drivers without loads"
}

# A trial without parasitics is taken on a database without a clock tree, so its clocks stay ideal.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $parasitics
read_sdc flow/constraints/bgo_top.sdc

# Port budgets here count from the mean arrival over every register of the die, tiles included, which
# comes earlier than sign-off's mean over the top's own registers, so port hold reads worse here.
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock reference
  puts "reference $mode $corner $clock $reference"
}

proc worst {side args} {
  set slack none
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set value [get_property $path_end slack]
    set slack [expr {$slack eq "none" ? $value : min($slack, $value)}]
  }
  return [expr {$slack eq "none" ? $slack : [format %.1f $slack]}]
}

# flat worst slack, with the worst paths for the log
set setup [worst max]
set hold [worst min]
report_checks -path_delay max -fields {cap slew} -digits 1
report_checks -path_delay min -fields {cap slew} -digits 1
if {$corner eq "slow"} {
  puts "flat $mode $corner setup_$mode $setup hold_$mode $hold"
} else {
  puts "flat $mode $corner hold_$mode $hold setup_${mode}_fast $setup"
}

# worst hold path of each class, by where it starts and ends: a tile, the top, a port or a memory
proc place_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[regexp {^u_tile_[0-7]/} [get_full_name $pin]]} {
    return tile
  }
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    return memory
  }
  return top
}
set classes {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max 100] {
  set start [get_property [get_property $path_end startpoint] full_name]
  set end [get_property [get_property $path_end endpoint] full_name]
  set class "[place_of [get_property $path_end startpoint]]_to_[place_of [get_property $path_end endpoint]]"
  if {[regexp {^u_tile_([0-7])/} $start -> from] && [regexp {^u_tile_([0-7])/} $end -> to] && $from != $to} {
    set class tile_to_other_tile
  }
  set slack [get_property $path_end slack]
  if {![dict exists $classes $class] || $slack < [lindex [dict get $classes $class] 0]} {
    dict set classes $class [list $slack $start $end]
  }
}
dict for {class worst} $classes {
  lassign $worst slack start end
  puts [format "holdclass %s %s %s %.1f ps from %s to %s" $mode $corner $class $slack $start $end]
}

# register file of each tile, in functional mode
if {$mode ne "func"} {
  exit 0
}
set groups {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {![regexp {^(u_tile_[0-7])/} $name -> tile]} {
    continue
  }
  if {[regexp {u_regfile.*g_entry.*value} $name]} {
    dict lappend groups $tile,entries $cell
  } elseif {[regexp {u_regfile.*g_entry.*u_gate} $name]} {
    dict lappend groups $tile,gates $cell
  } elseif {[regexp {g_lane.*u_lane.*operand_[abc]} $name]} {
    dict lappend groups $tile,operands $cell
  }
}
for {set k 0} {$k < 8} {incr k} {
  set line "regfile $mode $corner u_tile_$k"
  if {![dict exists $groups u_tile_$k,entries] || ![dict exists $groups u_tile_$k,gates]
      || ![dict exists $groups u_tile_$k,operands]} {
    puts "$line regfile_read none regfile_write none"
    continue
  }

  # the read path from an entry into the operand registers, the write-back into the entries and their gates
  set entries [dict get $groups u_tile_$k,entries]
  set read [list -from $entries -to [dict get $groups u_tile_$k,operands]]
  set write [list -to [concat $entries [dict get $groups u_tile_$k,gates]]]
  if {$corner eq "slow"} {
    append line " regfile_read_setup [worst max {*}$read] regfile_write_setup [worst max {*}$write]"
  }
  append line " regfile_read_hold [worst min {*}$read] regfile_write_hold [worst min {*}$write]"
  puts $line
}
