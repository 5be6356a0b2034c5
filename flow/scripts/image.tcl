set level $::env(LEVEL)
set stage placed
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
read_db build/$level/$stage.odb

# outline, blocks and cells by module, in microns, for the picture
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open build/$level/${stage}_boxes.txt w]
proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box_line block [$inst getBBox]]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set path [lsearch -all -inline -not [lrange [split [string map {\\ ""} [$inst getName]] /] 0 end-1] *_gate]
    set module [expr {[llength $path] ? [lindex $path 0] : "top"}]
    if {[string match clkbuf* $module] || [string match clkbuf* [$inst getName]]} {
      set module clock
    } elseif {[string match u_mem_* $module]} {
      set module top
    }
    puts $out [box_line $module [$inst getBBox]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [box_line pin $box]
    }
  }
}
close $out
