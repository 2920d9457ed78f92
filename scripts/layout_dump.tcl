# instance boxes of a database, one line each: group x0 y0 x1 y1 (um)
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  if {[regexp {^(spare_g\d+_\d+)_} $name -> group]} {
    # one box a spare group, written last so that it is drawn on top
    set box [$inst getBBox]
    if {[dict exists $spares $group]} {
      lassign [dict get $spares $group] x0 y0 x1 y1
      dict set spares $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set spares $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    continue
  } elseif {[$master isBlock]} {
    set group macro
  } elseif {[string match "*TAPCELL*" [$master getName]] || [string match "ENDCAP*" $type] || $type == "CORE_WELLTAP"} {
    continue
  } elseif {[string match "FILL*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  } elseif {[string match "*clkbuf*" $name] || [string match "clk*" $name] || [$master isSequential] && 0} {
    set group clock
  } elseif {[string match "bcast_tap_*" $name]} {
    set group broadcast
  } else {
    # unit from the first hierarchy level of the name
    set group [lindex [split $name "./"] 0]
    if {![string match "u_*" $group]} {
      set group other
    }
  }
  set box [$inst getBBox]
  puts $out "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
dict for {group box} $spares {
  puts $out "spare [join [lmap value $box {expr {$value / double($dbu)}}]]"
}
close $out
