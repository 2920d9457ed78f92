# every pin sits on the north edge, which faces the spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {double([$die xMin]) / $dbu}]
set right [expr {double([$die xMax]) / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]
set centre [expr {($left + $right) / 2.0}]

# M5 tracks
set track 0.048
set first_track [expr {$left + 0.012}]
set span [expr {$right - $left - 2.0}]

# buses spread over the edge in bit order, so scan_in[k] and scan_out[k] stand over
# the k-th quarter, where chain k is stitched; single pins gather at the centre
set buses {}
set singles {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $name]
  } else {
    lappend singles $name
  }
}

set wanted {}
dict for {bus bits} $buses {
  set count [llength $bits]
  foreach entry [lsort -integer -index 0 $bits] {
    lassign $entry bit name
    lappend wanted [list [expr {$left + 1.0 + ($bit + 0.5) * $span / $count}] $name]
  }
}
set offset 0
foreach name [lsort $singles] {
  if {$name eq "clk"} continue
  incr offset
  set side [expr {$offset % 2 ? 1 : -1}]
  lappend wanted [list [expr {$centre + $side * (($offset + 1) / 2) * 4 * $track}] $name]
}

# keep the order, at least two tracks apart, and clk alone at the centre
set pitch [expr {max(1, min(2, int($span / [llength $wanted] / $track))) * $track}]
set clk_track [expr {round(($centre - $first_track) / $track)}]
set placed {}
set previous -1
foreach entry [lsort -real -index 0 $wanted] {
  lassign $entry x name
  set slot [expr {max(round(($x - $first_track) / $track), $previous + round($pitch / $track))}]
  if {abs($slot - $clk_track) < 2} {
    set slot [expr {$clk_track + 2}]
  }
  lappend placed [list $slot $name]
  set previous $slot
}
set last_slot [expr {int(($right - 1.0 - $first_track) / $track)}]
if {$previous > $last_slot} {
  error "pins.tcl: [llength $placed] pins do not fit on the north edge"
}

lappend placed [list $clk_track clk]
foreach entry $placed {
  lassign $entry slot name
  place_pin -pin_name $name -layer M5 -location [list [expr {$first_track + $slot * $track}] [expr {$top - 0.096}]] \
    -pin_size {0.024 0.192} -force_to_die_boundary
}
