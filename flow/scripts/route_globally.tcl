# The global router blocks every routing layer over an instance of a block, M7 included, although the
# tile's view leaves M7 open. The north-edge nets then went round the north tiles through the channels
# and the die's edge, about twice as long as across the tile (run top-22). For each global routing call
# the tile is taken as a plain cell, whose obstructions on M1 to M6 still hold, and it is a block again
# for placement and detailed routing.
proc route_globally {args} {
  set tile_master [[ord::get_db] findMaster bgo_tile]
  if {$tile_master ne "NULL"} {
    $tile_master setType CORE
  }
  set failed [catch {global_route {*}$args} message]
  if {$tile_master ne "NULL"} {
    $tile_master setType BLOCK
  }
  if {$failed} {
    error $message
  }
}
