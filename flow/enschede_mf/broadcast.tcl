source $::env(TOP_FLOW)/outline.tcl

# scan stitching has changed the netlist since the placer last estimated it
estimate_parasitics -placement

# The chunk broadcast and the block data reach all eight tiles. Each bit gets one tap a
# tile column in the spine, driving the column's two tile pins. A pin pair sits at p and
# W - p of the column, since the north row is turned by 180 degrees, so every point
# between them is as short. The taps form a chain outwards from the column nearest the driver, one column a stage,
# because the 105 um column pitch is about the best repeater spacing on M4 to M6
# (0.38 r c L^2 equal to a BUFx4f delay of about 15 ps at SS) and keeps each stage's slew
# well inside the 35% margin at the placement estimate's 32 ohm/um.
# Cells by the number of taps that a tap drives: none or one. A root with columns on both
# sides drove about 330 um of wire, and its far ends read 320.3 ps of slew as a BUFx6f
# and, as a BUFx12f, 378.1 and 358.4 ps at sign-off (run release-1.2b): the wire's
# resistance, not the cell, set it. Such a root is now two taps side by side on the
# driver's net: one drives its own column and the east side, the other (its name ends
# in w) the west side, so that no tap drives more than one column's pitch of trunk.
set tap_cell BUFx4f_ASAP7_75t_L
set trunk_cell BUFx6f_ASAP7_75t_L
set tap_inputs {chunk_data chunk_valid chunk_active chunk_first blk_data blk_valid}
set centre_y [expr {($::spine_bottom + $::spine_top) / 2}]
set column_pitch [expr {$::tile_width + $::channel}]

proc pin_x {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [expr {$x / double($::dbu)}]
}

proc column_centre {column} {
  return [expr {[column_x $column] + $::tile_width / 2}]
}

# Taps are spread over the centre region rather than set in one row, because a
# column's 400 taps on the centre line made the top's worst static drop there (11.8 mV,
# run release-1.2d). A bit's taps take one place in every column, so that the chain
# between columns keeps its pitch: x at its south pin or at its north pin, and y within
# 12 um of the centre line, both from a two-dimensional low-discrepancy sequence over the
# bits. Every such point is as short to both pins. A point between the pins would be as
# short too, but the pins of all bits lie about the column's centre line, so points
# between them crowd there, and the drop at the crowd of column 1 was 10.4 mV at global
# route in the estimate of make ir-estimate.
# Where an SRAM lies within 10 um, the tap goes to the strip below or above it instead,
# alternately, spread over the strip's height, because 403 taps at one point of the
# window banks' gap overflowed the global route.
set ::tap_band 12
proc clear_of_srams {x y index} {
  set across [expr {fmod(0.5 + $index * 0.5698402910, 1.0)}]
  foreach box $::sram_boxes {
    lassign $box west south_edge east north_edge
    if {$x > $west - 10 && $x < $east + 10 && $y > $south_edge - 1.5 && $y < $north_edge + 1.5} {
      if {$index % 2} {
        set low [expr {$north_edge + 1.5}]
        set high [expr {$::spine_top - 1.5}]
      } else {
        set low [expr {$::spine_bottom + 1.5}]
        set high [expr {$south_edge - 1.5}]
      }
      set y [expr {$low + $across * ($high - $low)}]
    }
  }
  return [list $x $y]
}

proc tap_location {pins centre_y index} {
  set points [lsort -real -index 1 [lmap pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
  }]]
  set along [expr {fmod(0.5 + $index * 0.7548776662, 1.0)}]
  set across [expr {fmod(0.5 + $index * 0.5698402910, 1.0)}]
  set x [expr {$along < 0.5 ? [lindex $points 0 0] : [lindex $points end 0]}]
  set y [expr {$centre_y + (2 * $across - 1) * $::tap_band}]
  return [clear_of_srams $x $y $index]
}

# The synthesis and placement buffers on these nets go first, so that each bit is one net
# from its driver to the eight tile pins again.
proc broadcast_pins {tap_inputs column_pitch} {
  set pins_of {}
  foreach tile [get_cells -quiet -filter "ref_name == mf_tile" *] {
    set west [[[sta::sta_to_db_inst $tile] getBBox] xMin]
    set column [expr {int(floor($west / double($::dbu) / $column_pitch))}]
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
      regsub {\[.*} [get_property $pin lib_pin_name] {} bus
      if {$bus in $tap_inputs} {
        dict lappend pins_of $column $pin
      }
    }
  }
  return $pins_of
}

set buffers {}
dict for {column pins} [broadcast_pins $tap_inputs $column_pitch] {
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    while {1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [$driver instance]
      if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        break
      }
      dict set buffers [get_full_name $cell] $cell
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
}
proc buffer_count {} {
  set names {}
  foreach cell [get_lib_cells -quiet */*] {
    if {[get_property $cell is_buffer]} {
      dict set names [get_name $cell] 1
    }
  }
  set count 0
  foreach name [dict keys $names] {
    incr count [llength [get_cells -quiet -filter "ref_name == $name" *]]
  }
  return $count
}

set before [buffer_count]
if {[dict size $buffers]} {
  remove_buffers {*}[dict values $buffers]
}
set removed [expr {$before - [buffer_count]}]
if {$removed != [dict size $buffers]} {
  utl::error FLW 914 "remove_buffers took $removed buffers, not the [dict size $buffers] of the broadcast"
}
utl::info FLW 910 "broadcast: [dict size $buffers] buffers removed"

set columns_of {}
dict for {column pins} [broadcast_pins $tap_inputs $column_pitch] {
  foreach pin $pins {
    dict update columns_of [get_nets -of_objects $pin] by_column {
      dict lappend by_column $column $pin
    }
  }
}
if {![dict size $columns_of]} {
  utl::error FLW 911 "no broadcast net found on the tiles' pins"
}

set ::sram_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend ::sram_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$value / double($::dbu)}
    }]
  }
}

set taps 0
set index 0
foreach net [dict keys $columns_of] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::error FLW 912 "broadcast net [get_full_name $net] has [llength $driver] drivers"
  }
  set driver_x [pin_x $driver]
  set pins_of [dict get $columns_of $net]

  # The column nearest the driver takes the root tap, and every other column's tap hangs
  # on its neighbour towards the root. Taps are made from the farthest in, so that each
  # tap can take its children's inputs as loads.
  set columns [lsort -integer [dict keys $pins_of]]
  set order [lsort -real -decreasing -index 1 [lmap column $columns {
    list $column [expr {abs([column_centre $column] - $driver_x)}]
  }]]
  set root [lindex $order end 0]
  set children {}
  set west_child {}
  foreach item $order {
    set column [lindex $item 0]
    set kids [dict get [dict merge [list $column {}] $children] $column]
    set location [tap_location [dict get $pins_of $column] $centre_y $index]
    if {$column == $root && $west_child ne ""} {
      # The west trunk's tap goes two thirds of the way to its child, which keeps the path
      # as long and takes it out of the root column, where the roots of the chunk
      # broadcast doubled the taps.
      lassign [[sta::sta_to_db_pin $west_child] getAvgXY] found child_x child_y
      set west_location [clear_of_srams \
        [expr {([lindex $location 0] + 2 * $child_x / double($::dbu)) / 3}] \
        [expr {([lindex $location 1] + 2 * $child_y / double($::dbu)) / 3}] $index]
      insert_buffer -buffer_cell $trunk_cell -net $net -load_pins [list $west_child] \
        -location $west_location \
        -buffer_name bcast_tap_${index}_${column}w \
        -net_name bcast_net_${index}_${column}w
      set kids [lsearch -all -inline -not -exact $kids $west_child]
      incr taps
    }
    set loads [concat [dict get $pins_of $column] $kids]
    set cell [lindex [list $tap_cell $trunk_cell] [llength $kids]]
    if {$cell eq ""} {
      utl::error FLW 915 "broadcast tap of column $column on [get_full_name $net] has [llength $kids] children"
    }
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
      -location $location \
      -buffer_name bcast_tap_${index}_$column \
      -net_name bcast_net_${index}_$column
    set tap [[get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"] instance]
    if {$column != $root} {
      set parent [expr {$column > $root ? $column - 1 : $column + 1}]
      set input [get_pins -of_objects $tap -filter "direction == input"]
      dict lappend children $parent $input
      if {$column < $root} {
        set west_child $input
      }
    }
    incr taps
  }
  incr index
}
utl::info FLW 913 "broadcast: $taps taps on $index nets"
