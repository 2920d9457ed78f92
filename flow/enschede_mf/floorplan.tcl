source $::env(TOP_FLOW)/outline.tcl

proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# tile t is the instance g_tile[t].u_tile, whose brackets the database may escape
proc find_tile {index} {
  set suffix "g_tile\[$index\].u_tile"
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq "mf_tile" && [string range $name end-[expr {[string length $suffix] - 1}] end] eq $suffix} {
      return $inst
    }
  }
  utl::error FLW 902 "no mf_tile instance $suffix"
}

# Macro pins sit on the M4 tracks (y 0.012 + 0.048 k) or the M5 tracks (x 0.012 + 0.048 k)
# of their own origin. An unmirrored macro keeps its M5 pins on the top's tracks on a
# 0.432 um grid in x, and a mirrored one with its east edge 0.024 um past the 0.048 um
# grid. The SRAMs' M4 pins need y on the 0.048 um grid, the tiles y on the rows.
proc place_on_grid {inst x y orientation {y_grid 0.27}} {
  set x [expr {0.432 * round($x / 0.432)}]
  if {$orientation in {R180 MY}} {
    set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
    set east [expr {0.024 + 0.048 * round(($x + $width - 0.024) / 0.048)}]
    set x [expr {round(($east - $width) * 1000) / 1000.0}]
  }
  set y [expr {$y_grid * round($y / $y_grid)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_width {master_name} {
  return [expr {[[[ord::get_db] findMaster $master_name] getWidth] / double($::dbu)}]
}

proc macro_height {master_name} {
  return [expr {[[[ord::get_db] findMaster $master_name] getHeight] / double($::dbu)}]
}

# Tiles snake along the spine. The north row is turned by 180 degrees, which puts its
# pins on the spine edge and, because blocks run east to west there, the lead pins of
# each north tile next to the exit pins of the block before it.
set south_y [expr {0.27 * floor(($::spine_bottom - $::tile_height) / 0.27)}]
for {set column 0} {$column < 4} {incr column} {
  set south [find_tile $column]
  place_on_grid $south [column_x $column] $south_y R0
  set north [find_tile [expr {7 - $column}]]
  place_on_grid $north [column_x $column] $::spine_top R180
}

# every block boundary keeps a macro-free merge site of one channel either side in the spine
proc block_boundary_x {column} {
  return [expr {[column_x $column] - $::channel / 2}]
}

# window banks face to face under tile column 1, bank select between their pin edges
set bank_width [macro_width fakeram7_64x256]
set bank_height [macro_height fakeram7_64x256]
# The gap holds the logic on the 1,024 bank pins (bank select, write shift register,
# BIST write gating, MBIST read compare). At 11.9 um that logic spilled out of it and
# its wires overflowed M6 over the banks, so it is as wide as the merge sites allow,
# less the snap of each bank to its grid (0.216 um for the unmirrored one).
set column1_centre [expr {[column_x 1] + $::tile_width / 2}]
set west_room [expr {$column1_centre - $bank_width - ([block_boundary_x 1] + $::channel)}]
set east_room [expr {([block_boundary_x 2] - $::channel) - $column1_centre - $bank_width}]
set bank_select [expr {2 * min($west_room - 0.03, $east_room - 0.22)}]
utl::info FLW 904 [format "bank select gap %.2f um" $bank_select]
set bank_y [expr {$::spine_bottom + ($::env(TOP_SPINE) - $bank_height) / 2}]
set bank0 [find_macro fakeram7_64x256 {u_window0[./]}]
set bank1 [find_macro fakeram7_64x256 {u_window1[./]}]
place_on_grid $bank0 [expr {$column1_centre - $bank_select / 2 - $bank_width}] $bank_y MY 0.048
place_on_grid $bank1 [expr {$column1_centre + $bank_select / 2}] $bank_y R0 0.048

# staging and record SRAMs back to back at the west end of the spine: staging faces
# the input ports, the record FIFO faces the result logic to its east
set west_logic 14.04
set stage [find_macro fakeram_256x64 {u_stage[./]}]
set stage_y [expr {$::spine_bottom + ($::env(TOP_SPINE) - [macro_height fakeram_256x64]) / 2}]
place_on_grid $stage $west_logic $stage_y R0 0.048
set record [find_macro fakeram7_256x32 {u_result[./]}]
set record_x [expr {$west_logic + [macro_width fakeram_256x64] + 0.54}]
set record_y [expr {$::spine_bottom + ($::env(TOP_SPINE) - [macro_height fakeram7_256x32]) / 2}]
place_on_grid $record $record_x $record_y MY 0.048

# The router ran an M2 wire to 7 nm of window bank 1's obstruction (run top-route-1), so
# M2 and M3 keep 0.2 um clear of every SRAM and its M4 pins are reached on M4 or from M5.
set sram_clearance [expr {round(0.2 * $::dbu)}]
foreach inst [list $bank0 $bank1 $stage $record] {
  set box [$inst getBBox]
  foreach layer {M2 M3} {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] - $sram_clearance}] [expr {[$box yMin] - $sram_clearance}] \
      [expr {[$box xMax] + $sram_clearance}] [expr {[$box yMax] + $sram_clearance}]
  }
}

set merge_sites [list \
  "0/1 6/7" [block_boundary_x 1] \
  "1/2 5/6" [block_boundary_x 2] \
  "2/3 4/5" [block_boundary_x 3] \
  "3/4" [expr {[column_x 3] + $::tile_width}]]
foreach {boundaries x} $merge_sites {
  set x0 [expr {round(($x - $::channel) * $::dbu)}]
  set x1 [expr {round(($x + $::channel) * $::dbu)}]
  set y0 [expr {round($::spine_bottom * $::dbu)}]
  set y1 [expr {round($::spine_top * $::dbu)}]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      utl::error FLW 902 "[$inst getName] covers the merge site of blocks $boundaries"
    }
  }
  utl::info FLW 903 [format "merge site %s at x %.1f um" $boundaries $x]
}

# soft blockages keep the top's logic out of the channels beside the tiles, so they
# are left to buffers, the clock trunk and the scan wires
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  $blockage setSoft
}
for {set column 0} {$column <= 4} {incr column} {
  set x0 [expr {$column == 0 ? 0 : [column_x [expr {$column - 1}]] + $::tile_width}]
  set x1 [expr {$column == 4 ? $::die_width : [column_x $column]}]
  soft_blockage $x0 0 $x1 $::spine_bottom
  soft_blockage $x0 $::spine_top $x1 $::die_height
}
