# every pin sits on the north edge, which faces the spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {double([$die xMin]) / $dbu}]
set right [expr {double([$die xMax]) / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]

# M5 tracks, pins on every second one
set track 0.048
set first_track [expr {$left + 0.012}]
set step 2

# ports by bus in bit order
set buses {}
set remaining {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  dict set remaining $name 1
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}

proc tile_pins {buses args} {
  set names {}
  foreach bus $args {
    if {![dict exists $buses $bus]} {
      error "pins.tcl: the tile has no port $bus"
    }
    foreach entry [lsort -integer -index 0 [dict get $buses $bus]] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Leads run west to east from the west end and exits west to east up to the east end, both
# in bit order. Two tiles side by side, both R0 or both R180, then have exit j of the one
# and lead j of the other the same distance apart for every column j, so the merge of
# each column lies midway between its two pins and the 32 merges keep column order.
set leads [tile_pins $buses run_lead]
set exits [tile_pins $buses run_exit]

# inputs in the middle, with clk at the centre inside the chunk bus
set chunk [tile_pins $buses chunk_data]
set half [expr {[llength $chunk] / 2}]
set west_inputs [concat [tile_pins $buses blk_data blk_valid blk_load] [lrange $chunk 0 [expr {$half - 1}]]]
set east_inputs [concat [lrange $chunk $half end] \
  [tile_pins $buses chunk_valid chunk_active chunk_first \
     run_best_valid run_best_length run_best_diagonal run_best_row run_edge_valid \
     scan_in scan_out scan_en test_mode rst_n]]

set first_slot [expr {round(($left + 1.0 - $first_track) / $track)}]
set last_slot [expr {int(($right - 1.0 - $first_track) / $track)}]
set clk_slot [expr {round(((($left + $right) / 2.0) - $first_track) / $track)}]

set slots {}
set index 0
foreach name $leads {
  lappend slots [list [expr {$first_slot + $index * $step}] $name]
  incr index
}
set lead_end [expr {$first_slot + ($index - 1) * $step}]

set index [llength $west_inputs]
foreach name $west_inputs {
  lappend slots [list [expr {$clk_slot - $index * $step}] $name]
  incr index -1
}
set west_end [expr {$clk_slot - [llength $west_inputs] * $step}]
lappend slots [list $clk_slot clk]
set index 1
foreach name $east_inputs {
  lappend slots [list [expr {$clk_slot + $index * $step}] $name]
  incr index
}
set east_end [expr {$clk_slot + [llength $east_inputs] * $step}]

set index [expr {[llength $exits] - 1}]
foreach name $exits {
  lappend slots [list [expr {$last_slot - $index * $step}] $name]
  incr index -1
}
set exit_start [expr {$last_slot - ([llength $exits] - 1) * $step}]

if {$west_end <= $lead_end || $exit_start <= $east_end} {
  error "pins.tcl: the pin groups overlap on the north edge"
}

foreach entry $slots {
  lassign $entry slot name
  if {![dict exists $remaining $name]} {
    error "pins.tcl: $name is placed twice"
  }
  dict unset remaining $name
  place_pin -pin_name $name -layer M5 -location [list [expr {$first_track + $slot * $track}] [expr {$top - 0.096}]] \
    -pin_size {0.024 0.192} -force_to_die_boundary
}
if {[dict size $remaining]} {
  error "pins.tcl: no place for [dict keys $remaining]"
}
puts [format "pins: leads %.2f to %.2f um, inputs %.2f to %.2f um with clk at %.2f um, exits %.2f to %.2f um" \
  [expr {$first_slot * $track}] [expr {$lead_end * $track}] [expr {$west_end * $track}] [expr {$east_end * $track}] \
  [expr {$clk_slot * $track}] [expr {$exit_start * $track}] [expr {$last_slot * $track}]]
