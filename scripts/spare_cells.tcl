# Spare groups for metal-only changes, placed after global placement and stitching so
# that no spare flop joins a chain. Each group stands in one row at the legal site
# nearest its grid point and is fixed there.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# kind, master, count and the inputs tied high. NAND, AOI and AO inputs are tied low and
# NOR and OAI inputs high, each the gate's controlling value, and every other input low,
# the flop's clock, SI, SE and D among them.
set spare_kinds {
  inv   INVx2   2 {}
  buf   BUFx4f  1 {}
  nand  NAND2x1 2 {}
  nor   NOR2x1  2 {A B}
  aoi   AOI22x1 1 {}
  oai   OAI22x1 1 {A1 A2 B1 B2}
  xor   XOR2x1  1 {}
  ao    AO22x1  1 {}
  delay HB4xp67 1 {}
  flop  SDFHx1  1 {}
}

# grid points in um, named row_column
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set points {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mf_tile"} {
    lappend tiles [$inst getBBox]
  }
}

if {![llength $tiles]} {
  # tile: 3 x 3 over the core, each point at the centre of its ninth
  for {set row 0} {$row < 3} {incr row} {
    for {set column 0} {$column < 3} {incr column} {
      dict set points ${row}_$column [list \
        [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / 3}] \
        [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / 3}]]
    }
  }
} else {
  # top: the spine lies between the two tile rows
  set middle [expr {($core_y0 + $core_y1) / 2}]
  set spine_bottom $core_y0
  set spine_top $core_y1
  foreach box $tiles {
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$y1 < $middle} {
      set spine_bottom [expr {max($spine_bottom, $y1)}]
    } else {
      set spine_top [expr {min($spine_top, $y0)}]
    }
  }

  # two rows at a quarter and three quarters of the spine, about 31 um apart along it
  set columns [expr {max(1, round(($core_x1 - $core_x0) / 31.0))}]
  set spine_height [expr {$spine_top - $spine_bottom}]
  foreach row {1 2} fraction {0.25 0.75} {
    for {set column 0} {$column < $columns} {incr column} {
      dict set points ${row}_$column [list \
        [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}] \
        [expr {$spine_bottom + $fraction * $spine_height}]]
    }
  }

  # A point over an SRAM moves to the nearest free span beside it, which leaves the
  # strips between a wide SRAM and the tile rows 26 um from a group. Each SRAM wider
  # than 30 um (the window banks) gets a group in the middle of both strips.
  set strip 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" || [$master getName] eq "mf_tile" || [$master getWidth] < 30 * $dbu} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict set points 4_$strip [list $x [expr {($spine_bottom + [$box yMin] / double($dbu)) / 2}]]
    dict set points 5_$strip [list $x [expr {([$box yMax] / double($dbu) + $spine_top) / 2}]]
    incr strip
  }

  # the west end of the spine, where its ports enter beside the stage SRAM
  dict set points 1_$columns [list [expr {$core_x0 + 5.0}] [expr {($spine_bottom + $spine_top) / 2}]]

  # The channels beside and between the tile columns hold the ports outside the spine,
  # the clock entry, the trunk and repair buffers, up to 35 um from the spine's rows. The
  # west channel of each tile row gets two groups, every other channel one, 0.4 of the
  # way from the spine to the die edge.
  foreach row {0 3} y0 [list $core_y0 $spine_top] y1 [list $spine_bottom $core_y1] {
    set edges {}
    foreach box $tiles {
      if {[$box yMin] < $y1 * $dbu && [$box yMax] > $y0 * $dbu} {
        lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
    set edges [lsort -real -index 0 $edges]
    set west [lindex $edges 0 0]
    foreach fraction {0.25 0.75} column {0 1} {
      dict set points ${row}_$column [list [expr {($core_x0 + $west) / 2}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    set spine_end [expr {$row == 0 ? $y1 : $y0}]
    set column 2
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set gap_x0 [lindex $left 1]
      set gap_x1 [lindex $right 0]
      if {$gap_x1 > $gap_x0} {
        dict set points ${row}_$column [list [expr {($gap_x0 + $gap_x1) / 2}] \
          [expr {$spine_end + 0.4 * (($row == 0 ? $y0 : $y1) - $spine_end)}]]
        incr column
      }
    }
  }
}

# free spans of every row
source [file join [file dirname [info script]] free_spans.tcl]
set spans [free_row_spans $block]

# masters and the group's width in dbu
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_R]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_R]
set width [expr {[$tie_high getWidth] + [$tie_low getWidth]}]
set masters {}
foreach {kind name count high} $spare_kinds {
  set master [$db findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spare_cells.tcl: no master ${name}_ASAP7_75t_R"
  }
  dict set masters $kind $master
  incr width [expr {$count * [$master getWidth]}]
}

set groups 0
set untouched {}
dict for {point location} $points {
  lassign $location x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]

  # The legal site nearest the point at which the whole group fits in one span, so that a
  # point over an SRAM goes to the strip beside, above or below it, whichever is nearest.
  set best {}
  dict for {index entry} $spans {
    lassign $entry row free
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set span_index 0
    foreach span $free {
      lassign $span a b
      set start [expr {$origin + $site * int(ceil(($a - $origin) / double($site)))}]
      set end [expr {$origin + $site * int(floor(($b - $width - $origin) / double($site)))}]
      if {$end >= $start} {
        set left [expr {$x - $width / 2}]
        set left [expr {$origin + $site * round(($left - $origin) / double($site))}]
        set left [expr {min(max($left, $start), $end)}]
        set cost [expr {hypot($left + $width / 2 - $x, $centre_y - $y)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $index $span_index $left [expr {hypot($left + $width / 2 - $x, $centre_y - $y)}]]
        }
      }
      incr span_index
    }
  }
  if {![llength $best]} {
    error "spare_cells.tcl: no free span of [expr {$width / double($dbu)}] um for group $point"
  }
  lassign $best cost index span_index left distance
  lassign [dict get $spans $index] row free
  lassign [lindex $free $span_index] a b
  set free [lreplace $free $span_index $span_index {*}[lmap part [list [list $a $left] [list [expr {$left + $width}] $b]] {
    expr {[lindex $part 1] > [lindex $part 0] ? $part : [continue]}
  }]]
  dict set spans $index [list $row $free]

  # cells west to east with the tie cells in the middle, so that no tie wire runs far
  set prefix spare_g$point
  set order {}
  foreach {kind name count high} $spare_kinds {
    for {set n 0} {$n < $count} {incr n} {
      lappend order [list $kind$n [dict get $masters $kind] $high]
    }
  }
  set half [expr {[llength $order] / 2}]
  set order [concat [lrange $order 0 [expr {$half - 1}]] \
    [list [list tiehi0 $tie_high {}] [list tielo0 $tie_low {}]] [lrange $order $half end]]

  set high [odb::dbNet_create $block ${prefix}_high]
  set low [odb::dbNet_create $block ${prefix}_low]
  set cursor $left
  set row_y [[$row getBBox] yMin]
  foreach entry $order {
    lassign $entry name master tied_high
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    incr cursor [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {$name eq "tiehi0" && $pin eq "H"} {
        $iterm connect $high
      } elseif {$name eq "tielo0" && $pin eq "L"} {
        $iterm connect $low
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [expr {$pin in $tied_high ? $high : $low}]
      }
    }
    if {![string match flop* $name]} {
      lappend untouched $inst
    }
  }
  lappend untouched $high $low
  incr groups
  puts [format "spare_cells: group %s at %.2f %.2f um, %.2f um from its point" $point \
    [expr {($left + $width / 2) / double($dbu)}] [expr {[[$row getBBox] yMin] / double($dbu)}] [expr {$distance / double($dbu)}]]
}

# Gates, ties and tie nets get dont_touch, so that repair and buffer removal keep them.
# The flop stays free, because a dont_touch flop stops the tree builder. Global connection
# skips dont_touch cells, so the supplies are joined first.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
puts "spare_cells: $groups groups of [llength $order] cells"
