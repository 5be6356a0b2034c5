# The ECO repairs what sign-off times: the functional mode first, then hold in shift mode. The flow's
# own mode, with scan_en free, times scan enable paths that exist in neither.
set ::env(SIGNOFF_MODE) func
source flow/scripts/load.tcl
source flow/scripts/route_globally.tcl

set block [ord::get_db_block]

# Parasitics of the routed database, extracted in a session of its own, because extraction drops the
# router's patches from the database that it runs on.
# The stage runs on the routed database, and at the top once more on its own result (eco2), since each
# round's reroute moves some hold slack (run top-18: -0.9 ps at FF after a 15 ps margin).
set stage_output eco
if {[info exists ::env(STAGE_OUTPUT)]} {
  set stage_output $::env(STAGE_OUTPUT)
}
set ::env(EXTRACT_DB) $build/$::env(STAGE_INPUT).odb
set ::env(EXTRACT_SPEF) $build/${stage_output}_routed.spef
exec openroad -no_init -threads $threads -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build/${stage_output}_routed.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# cells as routed, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

route_globally -start_incremental

# constants that cross the die
# Synthesis leaves a buffer or inverter behind some tie cells. Where its loads lie far apart, as the
# tiles' unused address bits do, the net has the slew of a long unbuffered wire, and repair_design
# leaves nets driven by a constant alone. Each load of such a net gets a tie cell of its own.
set dbu [$block getDbUnitsPerMicron]
set tie_loads 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)} $master_name -> kind]} {
    continue
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set tie ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie $iterm
    }
  }
  set out_net [$output getNet]
  if {$tie eq "" || [llength [$out_net getBTerms]]} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$out_net getITerms] $output]
  set boxes [lmap iterm $loads {$iterm getBBox}]
  set span [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] +
    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]) / double($dbu)}]
  if {$span < 40.0} {
    continue
  }
  set high [expr {[string match TIEHI* [[[$tie getInst] getMaster] getName]] != ($kind eq "INV")}]
  set tie_master [[ord::get_db] findMaster [string map [list [expr {$high ? "TIELO" : "TIEHI"}] [expr {$high ? "TIEHI" : "TIELO"}]] \
    [[[$tie getInst] getMaster] getName]]]
  set tie_port [expr {$high ? "H" : "L"}]
  foreach load $loads {
    incr tie_loads
    set name eco_tie_$tie_loads
    set new_tie [odb::dbInst_create $block $tie_master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    [$new_tie findITerm $tie_port] connect $new_net
    $load disconnect
    $load connect $new_net
    set box [$load getBBox]
    $new_tie setLocation [$box xMin] [$box yMin]
    $new_tie setPlacementStatus PLACED
  }
  set in_net [$input getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  if {[llength [$in_net getITerms]] == 1} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $in_net
  }
}
global_connect
puts "eco: $tie_loads loads of constant nets over 40 um given their own tie cells"

# output buffers far from their pins
# The top's north pins lie across a tile from the spine, where no buffer can stand, and repair_design
# sized their buffers for the driver's slew while the pin saw up to 435 ps (run top-15). A port buffer
# more than 40 um from its pin becomes the strongest buffer.
set strong_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set cell_box [$inst getBBox]
  set distance [expr {(abs([$pin_box xMin] - [$cell_box xMin]) + abs([$pin_box yMin] - [$cell_box yMin])) / double($dbu)}]
  if {$distance > 40.0 && [[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_$vt"} {
    replace_cell [$inst getName] BUFx12f_ASAP7_75t_$vt
    incr strong_buffers
  }
}
puts "eco: $strong_buffers output buffers over 40 um from their pins made BUFx12f"

# repair on extracted parasitics, with the small margins that sign-off's own extraction allows for
# At the top the stage reroutes several hundred nets, and after its first runs 46 pins ended over the
# slew limit by up to 91 ps (run top-13), so there repair_design works to 30% below the limit.
if {$level eq "bgo_top"} {
  repair_design -slew_margin 30
} else {
  repair_design
}
repair_timing -setup -repair_tns 100 -setup_margin 5
# Hold is repaired here at both levels, on extracted parasitics. At the top, repair on global-route
# parasitics found scan-input misses that the routed database does not have (run top-11).
# At the top the reroute of the stage's own changes took 8.4 ps from an 8 ps margin, and one SRAM data
# input missed hold by 0.43 ps at FF (run top-16), so the top repairs to 15 ps.
set hold_margin [dict get {bgo_tile 8 bgo_top 15} $level]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 100
set ::env(SIGNOFF_MODE) shift
read_sdc $sdc_file
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 100

# only new and resized cells move in legalization
# A resized cell kept locked overlapped its neighbours after the route (14 cells, run top-15).
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins were added, resized or moved lose their wires and are routed again
set changed_nets {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [expr {[$block getInsts] eq "" ? 0 : [llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed_nets] nets routed again"
route_globally -end_incremental -congestion_report_file $build/congestion_$stage_output.rpt

# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not touch.
# The wires of every net on that cell are then removed too, and the route is run again.
if {[dict size $changed_nets]} {
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $build/${stage_output}_drc.rpt -verbose 1} message]
    set route_log [utl::redirectStringEnd]
    puts $route_log
    if {!$failed} {
      break
    }
    if {$attempt == 5 || ![regexp {Pin (\S+)/[A-Z0-9]+ does not have access point} $route_log -> inst_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error $message
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: no access to a pin of [$inst getName], its nets routed again"
  }
}
check_antennas
check_placement -verbose
write_db $build/$stage_output.odb
