# Free spans of each row in dbu, as a dict from row index to the row and its spans.
# Fixed instances (macros, taps, groups placed before) and hard blockages are taken out.
# Cells of global placement are not, since detailed placement moves them.
proc free_row_spans {block} {
  set core [$block getCoreArea]
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  set obstacles {}
  foreach box $boxes {
    set first [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set last [expr {([$box yMax] - 1 - [$core yMin]) / $row_height}]
    for {set band $first} {$band <= $last} {incr band} {
      dict lappend obstacles $band [list [$box xMin] [$box xMax]]
    }
  }

  set spans {}
  set row_index 0
  foreach row $rows {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    set band [expr {([$box yMin] - [$core yMin]) / $row_height}]
    foreach obstacle [expr {[dict exists $obstacles $band] ? [dict get $obstacles $band] : {}}] {
      lassign $obstacle x0 x1
      set cut {}
      foreach span $free {
        lassign $span a b
        if {$x1 <= $a || $x0 >= $b} {
          lappend cut $span
          continue
        }
        if {$x0 > $a} {
          lappend cut [list $a $x0]
        }
        if {$x1 < $b} {
          lappend cut [list $x1 $b]
        }
      }
      set free $cut
    }
    dict set spans $row_index [list $row $free]
    incr row_index
  }
  return $spans
}
