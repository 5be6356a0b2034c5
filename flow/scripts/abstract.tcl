set writing_views 1

# write_timing_model counts an input's driving cell into every arc of the view, the clock's included, so
# the views are written without one. The tile's constraints leave it out themselves.
proc set_driving_cell {args} {}

source flow/scripts/load.tcl

set block [ord::get_db_block]
set corner [lindex $corners 0]
set view_dir $build
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

# parasitics as extracted for the final database, estimated for the interface view of a placed one
if {$::env(STAGE_INPUT) eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

# timing view, one corner a session
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

# Layout view. The tile routes on M1 to M6, so those layers are blocked over the whole core before the
# view is written. The top then crosses the tiles on M7 only.
if {$corner eq "slow"} {
  if {$level eq "bgo_tile"} {
    set core [$block getCoreArea]
    set tech [[ord::get_db] getTech]
    foreach layer {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
