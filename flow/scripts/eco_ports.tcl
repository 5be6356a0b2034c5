# Port wires, top only: a metal-only ECO on the routed database of the last ECO round.
# The ports on the north and south edges reach the spine across a tile on M7 alone, some 83 um, where no
# buffer can stand. In run top-18 the output m_axis_tdata[57] kept 329.5 ps of slew at SS against the
# SDC's 320, with 29 of its 33 fF coupled to the neighbouring port wires at minimum spacing. Each port net
# whose slew, at the port or at a pin that it drives, exceeds 85% of the limit on the stage's own
# extraction gets a non-default rule of three times the minimum spacing on M2 to M7, and is routed again.
# With the wider spacing on M7 alone (first run of this stage on top-18), m_axis_tdata[57] fell from
# 324.5 to 266.3 ps, but s_axis_tdata[5] rose from 310.6 to 324.2 ps: its coupling of 26.6 fF lay on the
# spine's lower layers, where the input bits run side by side to their buffers.
# No cell is added, moved or resized.
set ::env(SIGNOFF_MODE) func
source flow/scripts/load.tcl
source flow/scripts/route_globally.tcl

set block [ord::get_db_block]
set stage_output ports
if {[info exists ::env(STAGE_OUTPUT)]} {
  set stage_output $::env(STAGE_OUTPUT)
}

# parasitics of the routed database, extracted in a session of its own
set ::env(EXTRACT_DB) $build/$::env(STAGE_INPUT).odb
set ::env(EXTRACT_SPEF) $build/${stage_output}_routed.spef
exec openroad -no_init -threads $threads -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build/${stage_output}_routed.spef
}

# the SDC's slew limit on every pin (set_max_transition 320 in ps)
set slew_limit 320.0
set threshold [expr {0.85 * $slew_limit}]

proc worst_port_slew {port net} {
  set worst [get_property $port slew_max]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

create_ndr -name port_spacing -spacing {M1 *1 M2:M7 *3} -width *1
set port_rule [$block findNonDefaultRule port_spacing]
set chosen {}
foreach port [get_ports *] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {POWER GROUND CLOCK} || [$db_net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set slew [worst_port_slew $port $net]
  if {$slew > $threshold} {
    puts [format "eco_ports: %s %.1f ps" [get_full_name $port] $slew]
    lappend chosen $db_net
  }
}
puts "eco_ports: [llength $chosen] port nets over [format %.0f $threshold] ps get three times the minimum spacing on M2 to M7"

if {[llength $chosen]} {
  route_globally -start_incremental
  foreach net $chosen {
    $net setNonDefaultRule $port_rule
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_globally -end_incremental -congestion_report_file $build/congestion_$stage_output.rpt
  detailed_route -output_drc $build/${stage_output}_drc.rpt -verbose 1
}
check_antennas
write_db $build/$stage_output.odb
