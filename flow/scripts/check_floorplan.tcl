set level $::env(LEVEL)
set build build/$level
set stage $::env(CHECK_STAGE)
set failures 0

proc result {passed text} {
  global failures
  if {$passed} {
    puts "ok: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

read_db $build/$stage.odb
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# starting utilization, from the floorplan before scan replacement
if {$level eq "bgo_tile"} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $build/floorplan.odb
  set floorplan [[$floorplan_db getChip] getBlock]
  set cell_area 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set row_area 0.0
  foreach row [$floorplan getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set utilization [expr {$cell_area / $row_area}]
  result [expr {abs($utilization - 0.52) <= 0.01}] [format "starting utilization %.3f, target 0.52" $utilization]
  odb::dbDatabase_destroy $floorplan_db
}

# pins by edge and layer
proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return {}
}

proc pin_edge {box} {
  global die_width die_height
  lassign $box layer x0 y0 x1 y1
  if {$y0 <= 0.001} { return south }
  if {$y1 >= $die_height - 0.001} { return north }
  if {$x0 <= 0.001} { return west }
  if {$x1 >= $die_width - 0.001} { return east }
  return inside
}

proc signal_ports {} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Checks that every port matching one of the patterns sits on the edge on one of the layers, with its
# centre between low and high along that edge, and returns those that do.
proc check_pins {patterns edge layers low high} {
  set names {}
  foreach name [signal_ports] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set misplaced {}
  foreach name $names {
    set box [pin_box $name]
    lassign $box layer x0 y0 x1 y1
    set along [expr {$edge in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    if {![llength $box] || [pin_edge $box] ne $edge || $layer ni $layers || $along < $low || $along > $high} {
      lappend misplaced $name
    }
  }
  result [expr {[llength $names] && ![llength $misplaced]}] \
    [format "%d ports %s on the %s edge on %s between %.1f and %.1f um%s" [llength $names] $patterns $edge \
      [join $layers /] $low $high [expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 5]" : ""}]]
  return [lmap name $names {expr {$name in $misplaced ? [continue] : $name}}]
}

# highest layer of the supply shapes
proc supply_top_layer {} {
  global block
  set top 0
  set name ""
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top} {
          set top [$layer getRoutingLevel]
          set name [$layer getName]
        }
      }
    }
  }
  return $name
}

# scan flops and their enable
proc trace_to_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set plain {}
set scan_flops {}
set enable_faults {}
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN} $master]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^SDFH} $master]} {
    lappend scan_flops $inst
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [trace_to_port $net] ne "scan_en"} {
      lappend enable_faults [$inst getName]
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
result [expr {[llength $scan_flops] && ![llength $plain]}] \
  "[llength $scan_flops] scan flops, [llength $plain] DFFHQN flops left [lrange $plain 0 3]"
result [expr {![llength $enable_faults]}] \
  "scan enable of every scan flop from scan_en through buffers, [llength $enable_faults] not [lrange $enable_faults 0 3]"

# Chains, from the stitch stage on. Each is traced back from its scan_out port through scan flops, buffers,
# inverters and, at the top, the tiles' chains, to the scan_in port of the same index.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Returns {head flops tiles fault}: the scan_in port reached, the flops from head to tail and the tiles
# passed, or the reason the trace stopped.
proc trace_chain {chain_block chain} {
  set bterm [$chain_block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list "" {} {} "scan_out\[$chain\] missing or open"]
  }
  set net [$bterm getNet]
  set flops {}
  set tiles {}
  for {set steps 0} {$steps < 200000} {incr steps} {
    if {$net eq "NULL"} {
      return [list "" $flops $tiles "an open pin after [llength $flops] flops"]
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list [$port getName] $flops $tiles ""]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $flops $tiles "an undriven net [$net getName] after [llength $flops] flops"]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "QN"} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$master isBlock] && $pin eq "scan_out\[$chain\]"} {
      set tiles [linsert $tiles 0 [$inst getName]]
      set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    } else {
      return [list "" $flops $tiles "[$master getName] [$inst getName]/$pin after [llength $flops] flops"]
    }
  }
  return [list "" $flops $tiles "a loop"]
}

if {$stage in {floorplan scan pins macros taps pdn global_place}} {
  puts "skipped: chains, stitched only from the stitch stage on ($stage is earlier)"
} else {

  # each SI from scan_in, a scan flop's QN or a tile's scan_out, through buffers and inverters
  set open_inputs {}
  foreach inst $scan_flops {
    set net [[$inst findITerm SI] getNet]
    set source ""
    for {set depth 0} {$depth < 16 && $source eq ""} {incr depth} {
      if {$net eq "NULL"} {
        set source open
        break
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
          set source port
        }
      }
      if {$source ne ""} {
        break
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        set source undriven
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
        set source flop
      } elseif {[[$cell getMaster] isBlock] && [string match scan_out* [[$driver getMTerm] getName]]} {
        set source tile
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$cell findITerm A] getNet]
      } else {
        set source $master
      }
    }
    if {$source ni {port flop tile}} {
      lappend open_inputs "[$inst getName] ($source)"
    }
  }
  result [expr {![llength $open_inputs]}] \
    "scan inputs of [llength $scan_flops] flops from scan_in, a scan flop or a tile, faults [llength $open_inputs] [lrange $open_inputs 0 3]"

  # synchronizer stages, matched by hierarchical name since the scan swap rebuilt the flops at the top
  set sync_paths {}
  foreach modinst [$block getModInsts] {
    if {[regexp {^bgo_(reset_)?sync(\$|$)} [[$modinst getMaster] getName]]} {
      set path [$modinst getName]
      set parent [[$modinst getParent] getModInst]
      while {$parent ne "NULL"} {
        set path "[$parent getName]/$path"
        set parent [[$parent getParent] getModInst]
      }
      dict set sync_paths [string map {\\ ""} $path] {}
    }
  }
  foreach inst $scan_flops {
    set path [join [lrange [split [string map {\\ ""} [$inst getName]] /] 0 end-1] /]
    if {[dict exists $sync_paths $path]} {
      dict lappend sync_paths $path $inst
    }
  }
  set second_of {}
  dict for {path members} $sync_paths {
    foreach inst $members {
      set net [[$inst findITerm D] getNet]
      for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
          break
        }
        set cell [$driver getInst]
        if {$cell in $members} {
          dict set second_of $cell $inst
          break
        }
        if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
          break
        }
        set net [[$cell findITerm A] getNet]
      }
    }
  }

  # A first stage's QN, through buffers and inverters, reaches only its own second stage.
  set stray_loads {}
  dict for {first second} $second_of {
    set nets [list [[$first findITerm QN] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[llength [$net getBTerms]]} {
        lappend stray_loads "[$first getName] reaches a port"
      }
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isOutputSignal] || $cell eq $second} {
          continue
        }
        if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]] && [[$cell findITerm Y] getNet] ne "NULL"} {
          lappend nets [[$cell findITerm Y] getNet]
        } else {
          lappend stray_loads "[$first getName] reaches [$cell getName]"
        }
      }
    }
  }
  dict for {path members} $sync_paths {
    set firsts [llength [lmap inst $members {expr {[dict exists $second_of $inst] ? $inst : [continue]}}]]
    if {!$firsts || 2 * $firsts != [llength $members]} {
      lappend stray_loads "$path has [llength $members] flops and $firsts first stages"
    }
  }
  result [expr {![llength $stray_loads]}] \
    "[dict size $second_of] synchronizer first stages in [dict size $sync_paths] synchronizers feed only their second stage [lrange $stray_loads 0 3]"

  # chains by level: scan_in and scan_out index, clock, and the tiles they pass
  if {$level eq "bgo_tile"} {
    set chain_clocks {0 clk 1 clk 2 clk 3 clk}
    set tile_count 0
  } else {
    set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 hclk}
    set tile_count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "bgo_tile"} {
        incr tile_count
      }
    }
  }
  set on_chains {}
  set lengths {}
  dict for {chain clock} $chain_clocks {
    lassign [trace_chain $block $chain] head flops tiles fault
    set clocks [lsort -unique [lmap inst $flops {clock_of $inst}]]
    set tail [lindex $flops end]
    set expected_tiles [expr {$clock eq "clk" ? $tile_count : 0}]
    if {$fault eq "" && $head ne "scan_in\[$chain\]"} {
      set fault "starts at $head"
    }
    if {$fault eq "" && [llength [lsort -unique $tiles]] != $expected_tiles} {
      set fault "passes [llength $tiles] tiles, expected $expected_tiles"
    }
    if {$fault eq "" && ![llength $flops]} {
      set fault "holds no flop of the level's own"
    }
    if {$fault eq "" && $clocks ne $clock} {
      set fault "clocks [join $clocks /], expected $clock"
    }
    if {$fault eq "" && [dict exists $second_of $tail]} {
      set fault "ends on the synchronizer first stage [$tail getName]"
    }
    for {set i 0} {$fault eq "" && $i < [llength $flops] - 1} {incr i} {
      set inst [lindex $flops $i]
      if {[dict exists $second_of $inst] && [dict get $second_of $inst] ne [lindex $flops [expr {$i + 1}]]} {
        set fault "[$inst getName], a synchronizer first stage, feeds [[lindex $flops [expr {$i + 1}]] getName]"
      }
    }
    result [expr {$fault eq ""}] [format "chain %d: %s to scan_out\[%d\], %d flops on %s%s%s" $chain $head $chain \
      [llength $flops] [join $clocks /] [expr {[llength $tiles] ? " after [llength $tiles] tiles" : ""}] \
      [expr {$fault eq "" ? "" : ", $fault"}]]
    lappend on_chains {*}$flops
    dict set lengths $chain [llength $flops]
  }
  set unchained [expr {[llength $scan_flops] - [llength [lsort -unique $on_chains]]}]
  result [expr {$unchained == 0 && [llength $on_chains] == [llength [lsort -unique $on_chains]]}] \
    "every scan flop on exactly one chain, $unchained left off, [expr {[llength $on_chains] - [llength [lsort -unique $on_chains]]}] on two"

  # Lengths differ by at most one, with the tiles' chains counted in at the top. Those come from the tile
  # database that the tile's views were written from.
  if {$level eq "bgo_tile"} {
    set totals [dict values $lengths]
  } else {
    set tile_file [file dirname $build]/bgo_tile/placed.odb
    set tile_db [odb::dbDatabase_create]
    odb::read_db $tile_db $tile_file
    set tile_block [[$tile_db getChip] getBlock]
    set totals {}
    foreach chain {0 1 2 3} {
      lassign [trace_chain $tile_block $chain] head flops tiles fault
      if {$fault ne ""} {
        result 0 "tile chain $chain in $tile_file: $fault"
      }
      lappend totals [expr {[dict get $lengths $chain] + $tile_count * [llength $flops]}]
    }
    odb::dbDatabase_destroy $tile_db
  }
  set spread [expr {[tcl::mathfunc::max {*}$totals] - [tcl::mathfunc::min {*}$totals]}]
  result [expr {$spread <= 1}] "clk chains of [join $totals /] flops in all, balanced within one"
}

if {$level eq "bgo_tile"} {

  # outline
  set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  result [expr {$aspect >= 1.0 && $aspect <= 1.2}] [format "outline %.3f x %.3f um, aspect %.3f" \
    $die_width $die_height $aspect]

  # every pin on the spine edge, clk at the middle, the group centred
  set names [check_pins * south {M5 M3} 0 $die_width]
  result [expr {[llength $names] == [llength [signal_ports]]}] "[llength $names] of [llength [signal_ports]] ports on the south edge"
  set clock [pin_box clk]
  set clock_x [expr {([lindex $clock 1] + [lindex $clock 3]) / 2}]
  result [expr {abs($clock_x - $die_width / 2) <= 0.048}] [format "clk at %.3f um, die centre %.3f um" \
    $clock_x [expr {$die_width / 2}]]
  set low $die_width
  set high 0
  foreach name $names {
    set box [pin_box $name]
    set low [expr {min($low, [lindex $box 1])}]
    set high [expr {max($high, [lindex $box 3])}]
  }
  result [expr {abs(($low + $high) / 2 - $die_width / 2) <= 1.0}] \
    [format "pins from %.3f to %.3f um, centred within 1 um" $low $high]

  # routing layers and supply
  result [expr {[$block getMaxRoutingLayer] == [[$tech findLayer M6] getRoutingLevel]}] \
    "signal routing up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName], limit M6"
  set supply [supply_top_layer]
  result [expr {$supply eq "M6"}] "supply straps end on $supply, target M6"

} else {

  set tile_master [$db findMaster bgo_tile]
  set tile_width [microns [$tile_master getWidth]]
  set tile_height [microns [$tile_master getHeight]]
  set centre [expr {$die_width / 2}]

  # die width from the tile outline; the spine is what the die leaves between the two tile rows and their
  # 4 um clearances, as the macro placement takes it, and must hold the memories with their 4 um halos
  set width [expr {4 * $tile_width + 3 * 8.0 + 2 * 4.0}]
  result [expr {abs($die_width - $width) < 0.432}] \
    [format "die width %.3f um, from the tile %.3f um" $die_width $width]
  set spine_low [expr {4.0 + $tile_height}]
  set spine_height [expr {$die_height - 2 * (4.0 + $tile_height)}]
  set spine_high [expr {$spine_low + $spine_height}]
  set memory_height 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "bgo_tile"} {
      set memory_height [expr {max($memory_height, [microns [$master getHeight]])}]
    }
  }
  result [expr {$memory_height > 0 && $spine_height >= $memory_height + 2 * 4.0}] \
    [format "spine %.3f um high (die %.3f um, tile %.3f um), memories %.3f um with 4 um halos" \
      $spine_height $die_height $tile_height $memory_height]

  # tiles: north row R0 west to east, south row MX, channels and clearance
  set previous_right {}
  for {set index 0} {$index < 8} {incr index} {
    set tile [$block findInst u_tile_$index]
    if {$tile eq "NULL"} {
      result 0 "u_tile_$index missing"
      continue
    }
    set box [$tile getBBox]
    set north [expr {$index < 4}]
    set orient [$tile getOrient]
    set expected [expr {$north ? "R0" : "MX"}]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set y_expected [expr {$north ? $spine_high : 4.0}]
    result [expr {$orient eq $expected && abs($y0 - $y_expected) < 0.3}] \
      [format "u_tile_%d %s at (%.3f, %.3f), expected %s at y %.3f" $index $orient $x0 $y0 $expected $y_expected]
    set column [expr {$index % 4}]
    if {$column == 0} {
      result [expr {$x0 >= 3.9 && $x0 <= 4.5}] [format "u_tile_%d west clearance %.3f um" $index $x0]
    } else {
      set channel [expr {$x0 - $previous_right}]
      result [expr {$channel >= 7.9 && $channel <= 10.0}] [format "channel west of u_tile_%d %.3f um" $index $channel]
    }
    set previous_right [microns [$box xMax]]
    if {$column == 3} {
      set clearance [expr {$die_width - $previous_right}]
      result [expr {$clearance >= 3.9}] [format "u_tile_%d east clearance %.3f um" $index $clearance]
    }
  }

  # memories: in the spine, orientation facing the spine logic, halo clear of cells
  set memories {
    u_mem_spmm_0 MY west
    u_mem_spmm_1 MY west
    u_mem_fabric_0 MY west
    u_mem_fabric_1 MY west
    u_mem_q_0 R0 east
    u_mem_q_1 R0 east
    u_mem_factor R0 east
  }
  set boxes {}
  foreach {name expected side} $memories {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match "$name/*" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      result 0 "$name: [llength $found] memory macros found"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    dict set boxes $name [list $x0 $y0 $x1 $y1]
    set in_spine [expr {$y0 >= $spine_low + 3.9 && $y1 <= $spine_high - 3.9}]
    set placed_side [expr {($x0 + $x1) / 2 < $centre ? "west" : "east"}]
    result [expr {[$inst getOrient] eq $expected && $in_spine && $placed_side eq $side}] \
      [format "%s %s at (%.3f, %.3f) %s of centre, expected %s %s" $name [$inst getOrient] $x0 $y0 \
        $placed_side $expected $side]

    # halo: 4 um above and below, 2 um at the sides
    set intruders 0
    set left [expr {[$box xMin] - 2 * $dbu}]
    set right [expr {[$box xMax] + 2 * $dbu}]
    set bottom [expr {[$box yMin] - 4 * $dbu}]
    set top [expr {[$box yMax] + 4 * $dbu}]
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $right && [$cell_box xMax] > $left && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
        incr intruders
      }
    }
    result [expr {$intruders == 0}] "$name halo clear, $intruders cells inside"
  }
  if {[dict exists $boxes u_mem_fabric_1] && [dict exists $boxes u_mem_q_0]} {
    set gap [expr {[lindex [dict get $boxes u_mem_q_0] 0] - [lindex [dict get $boxes u_mem_fabric_1] 2]}]
    result [expr {$gap >= 50.0}] [format "fabric and q macros %.3f um apart, one bump pitch 50 um" $gap]
  }

  # every standard cell in the spine
  set outside 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set box [$cell getBBox]
    if {[microns [$box yMin]] < $spine_low - 0.001 || [microns [$box yMax]] > $spine_high + 0.001} {
      incr outside
    }
  }
  result [expr {$outside == 0}] "standard cells outside the spine: $outside"

  # pin sides
  check_pins {w_*} west {M4 M6} $spine_low $spine_high
  # the stream ports and clk above the spine's centre region, which runs from the west end of the fabric
  # staging macros to the east end of the Q macros
  if {[dict exists $boxes u_mem_fabric_0] && [dict exists $boxes u_mem_q_1]} {
    check_pins {s_axis_* m_axis_* clk} north {M7} [lindex [dict get $boxes u_mem_fabric_0] 0] \
      [lindex [dict get $boxes u_mem_q_1] 2]
  } else {
    result 0 "no fabric or Q macro to bound the stream ports"
  }
  check_pins {ahb_* hclk hresetn rst_n scan_en test_mode scan_in* scan_out*} north {M7} $centre $die_width
  set all_ports [llength [signal_ports]]
  set placed 0
  foreach name [signal_ports] {
    if {[pin_edge [pin_box $name]] in {north west}} {
      incr placed
    }
  }
  result [expr {$placed == $all_ports}] "$placed of $all_ports ports on the north and west edges"

  # routing layers and supply
  result [expr {[$block getMaxRoutingLayer] == [[$tech findLayer M7] getRoutingLevel]}] \
    "signal routing up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName], limit M7"
  set supply [supply_top_layer]
  result [expr {$supply eq "M9"}] "supply mesh ends on $supply, target M9"
}

if {$failures} {
  error "check_floorplan: $failures checks failed on $build/$stage.odb"
}
puts "check_floorplan: every check passed on $build/$stage.odb"
