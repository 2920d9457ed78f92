# Each revision pair stands in one row, its two cells abutting, at the free sites nearest
# the loads of its bit. The pair is fixed there, so that detailed placement and every
# later legalization leave it whole for a metal-only change.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# pairs by query
set pairs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_revision/*.u_tie_high $name]} {
    set low [$block findInst [string map {.u_tie_high .u_tie_low} $name]]
    if {$low eq "NULL"} {
      utl::error FLW 952 "$name has no TIELOx1 beside it"
    }
    lappend pairs [list [string range $name 0 end-11] $inst $low]
  }
}
if {[llength $pairs] != 12} {
  utl::error FLW 953 "found [llength $pairs] tie pairs under u_revision, not 12"
}

# free spans of every row
source [file join [file dirname [info script]] .. .. scripts free_spans.tcl]
set spans [free_row_spans $block]

foreach pair $pairs {
  lassign $pair name high low
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]

  # centre of the loads of whichever cell drives the bit
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach cell [list $high $low] {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set box [[$load getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr loads
      }
    }
  }
  if {!$loads} {
    utl::error FLW 954 "$name drives no load"
  }
  set x [expr {$sum_x / $loads}]
  set y [expr {$sum_y / $loads}]

  # the legal site nearest that centre at which both cells fit in one span
  set best {}
  dict for {index entry} $spans {
    lassign $entry row free
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[llength $best] && abs($centre_y - $y) >= [lindex $best 0]} continue
    set span_index 0
    foreach span $free {
      lassign $span a b
      set start [expr {$origin + $site * int(ceil(($a - $origin) / double($site)))}]
      set end [expr {$origin + $site * int(floor(($b - $width - $origin) / double($site)))}]
      if {$end >= $start} {
        set left [expr {$origin + $site * round(($x - $width / 2.0 - $origin) / $site)}]
        set left [expr {min(max($left, $start), $end)}]
        set distance [expr {hypot($left + $width / 2.0 - $x, $centre_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $index $span_index $left]
        }
      }
      incr span_index
    }
  }
  if {![llength $best]} {
    utl::error FLW 955 "no free span of [expr {$width / double($dbu)}] um for $name"
  }
  lassign $best distance index span_index left
  lassign [dict get $spans $index] row free
  lassign [lindex $free $span_index] a b
  set rest {}
  if {$left > $a} {
    lappend rest [list $a $left]
  }
  if {$left + $width < $b} {
    lappend rest [list [expr {$left + $width}] $b]
  }
  dict set spans $index [list $row [lreplace $free $span_index $span_index {*}$rest]]

  # TIEHIx1 west, TIELOx1 east
  set row_y [[$row getBBox] yMin]
  $high setOrient [$row getOrient]
  $high setLocation $left $row_y
  $high setPlacementStatus FIRM
  $low setOrient [$row getOrient]
  $low setLocation [expr {$left + [[$high getMaster] getWidth]}] $row_y
  $low setPlacementStatus FIRM
  puts [format "revision_place: %s at %.3f %.3f um, %.2f um from the centre of its %d loads" $name \
    [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}] [expr {$distance / double($dbu)}] $loads]
}
