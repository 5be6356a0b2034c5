set writing_views 1
source flow/scripts/load.tcl

set block [ord::get_db_block]
set corner [lindex $corners 0]
estimate_parasitics -placement

# timing view, one corner a session
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

# Layout view. The tile routes on M1 to M6, so those layers are blocked over the whole core before the
# view is written. The top then crosses the tiles on M7 only.
if {$corner eq "slow"} {
  set core [$block getCoreArea]
  set tech [[ord::get_db] getTech]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
