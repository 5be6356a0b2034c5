# The last repairs on the routed top, each on the nets it names, with no cell added, moved or resized:
# - every net that the last detailed route before this stage left with a violation, from that stage's
#   report, routed again;
# - every clock net with a register clock pin over 90% of the 60 ps clock pin slew limit at TT, routed
#   again with its global route on M5 to the top layer, above the SRAMs' M1 to M4 blockages. In run
#   top-24 a leaf net west of a Q macro reached its registers in the channel east of it round the
#   macro's north end on M2 and M3, and four of its five pins came to 60.8 ps.
# The stage stops if a violation is left. The final stage and sign-off time the result.
set ::env(SIGNOFF_MODE) func
set ::env(CORNERS) typical
source flow/scripts/load.tcl
source flow/scripts/route_globally.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set stage_output $::env(STAGE_OUTPUT)
set slew_limit 60.0
set slew_threshold [expr {0.9 * $slew_limit}]

proc db_net {name} {
  set nets [get_nets -quiet $name]
  if {[llength $nets] != 1} {
    error "fix: no net $name in the design"
  }
  return [sta::sta_to_db_net $nets]
}

# register clock pins over the threshold at TT, on parasitics extracted in a session of their own
# (extract.tcl)
proc clock_pins_over {spef} {
  global slew_threshold
  read_spef -corner typical $spef
  set over {}
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    # registers only: the tiles' and the SRAMs' clock pins are not register clock pins
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_threshold} {
      lappend over [list [get_full_name $pin] $slew [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  return [list $worst $worst_pin $over]
}

set ::env(EXTRACT_DB) $build/$::env(STAGE_INPUT).odb
set ::env(EXTRACT_SPEF) $build/${stage_output}_before.spef
exec openroad -no_init -threads $threads -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr
lassign [clock_pins_over $build/${stage_output}_before.spef] worst worst_pin over
puts [format "fix: worst register clock pin slew at TT %.1f ps at %s, %d pins over %.0f ps" $worst $worst_pin \
  [llength $over] $slew_threshold]
set clock_nets {}
foreach item $over {
  lassign $item pin slew net
  puts [format "fix:   %s %.1f ps on %s" $pin $slew $net]
  dict set clock_nets $net 1
}

# nets left with a violation by the last detailed route, from the newest report of the ECO rounds and
# the port stage
set report ""
foreach stage {eco eco2 ports} {
  set candidate $build/${stage}_drc.rpt
  if {[file exists $candidate] && ($report eq "" || [file mtime $candidate] >= [file mtime $report])} {
    set report $candidate
  }
}
if {$report eq ""} {
  error "fix: no detailed route report of the stages eco, eco2 or ports"
}
set violating_nets {}
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach token [lrange [split [string trim $line]] 1 end] {
      if {[regexp {^net:(.+)$} $token -> name]} {
        dict set violating_nets $name 1
      }
    }
  }
}
close $file
puts "fix: [dict size $violating_nets] nets with a violation in $report: [dict keys $violating_nets]"

# The nets lose their wires and are routed again, every other net keeping its wires. The global route
# is a full one, since the incremental one keeps the layer range of the stage that first routed the
# design and gave the clock net its detour again; clock nets take M5 and above.
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
foreach name [concat [dict keys $clock_nets] [dict keys $violating_nets]] {
  set net [db_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set routed [expr {[dict size $clock_nets] + [dict size $violating_nets]}]
puts "fix: $routed nets routed again"
if {$routed} {
  set_routing_layers -signal $min_layer-$max_layer -clock M5-$max_layer
  set_global_routing_layer_adjustment M2-$max_layer 0.25
  route_globally -congestion_iterations 20 -congestion_report_file $build/congestion_$stage_output.rpt \
    -allow_congestion
  detailed_route -output_drc $build/${stage_output}_drc.rpt -verbose 1
  set file [open $build/${stage_output}_drc.rpt]
  set left [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$left} {
    error "fix: $left violations left, see $build/${stage_output}_drc.rpt"
  }
}
check_antennas
write_db $build/$stage_output.odb
