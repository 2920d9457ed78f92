set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set ::die_width [expr {[$die dx] / double($::dbu)}]
set ::die_height [expr {[$die dy] / double($::dbu)}]

set tile_master [[ord::get_db] findMaster mf_tile]
set ::tile_width [expr {[$tile_master getWidth] / double($::dbu)}]
set ::tile_height [expr {[$tile_master getHeight] / double($::dbu)}]

# spine centred on the die, its edges on the row grid
set ::spine_bottom [expr {0.27 * round(($::die_height - $::env(TOP_SPINE)) / 2 / 0.27)}]
set ::spine_top [expr {$::spine_bottom + $::env(TOP_SPINE)}]

# equal channels between the tile columns and at the west and east edges
set ::channel [expr {($::die_width - 4 * $::tile_width) / 5}]
proc column_x {column} {
  set x [expr {$::channel + $column * ($::tile_width + $::channel)}]
  return [expr {0.432 * round($x / 0.432)}]
}
