# instance boxes of a database, one line each: group x0 y0 x1 y1 (um)
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  if {[$master isBlock]} {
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
close $out
