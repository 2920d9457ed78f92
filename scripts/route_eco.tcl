# Setup is repaired once more on the routed database, with parasitics extracted from its
# wires. Only threshold-voltage swaps are allowed here: they keep every footprint and pin,
# so the wires stay as routed and only the GDS changes. A miss that needs new cells or
# wires goes back to the tree and route stages.
set_propagated_clock [all_clocks]

# The wires are extracted in a process of their own, because extraction reorders the
# database's wires, and the DEF written from them then loses short segments in the GDS.
set ::env(ROUTE_ECO_ODB) $::env(RESULTS_DIR)/route_eco.odb
set ::env(ROUTE_ECO_SPEF) $::env(RESULTS_DIR)/route_eco.spef
write_db $::env(ROUTE_ECO_ODB)
exec openroad -no_init -exit [file join [file dirname [info script]] route_eco_extract.tcl] >@ stdout 2>@ stderr
read_spef $::env(ROUTE_ECO_SPEF)

proc route_eco_slack {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

lassign [route_eco_slack] setup hold
puts [format "route_eco: before, setup %.2f ps, hold %.2f ps" $setup $hold]

set block [ord::get_db_block]
set footprints {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set footprints [$inst getName] [list [$inst getLocation] [$master getWidth] [$master getHeight]]
}
set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend routed $net
  }
}

# The cells of each path under the margin move from RVT to LVT, by odb alone, since the
# resizer's moves drop the wires of the nets that they touch. The extracted slack differs
# from sign-off's by a few ps, so setup keeps a margin.
set margin 8
set db [ord::get_db]
set swapped 0
for {set round 0} {$round < 20 && $setup < $margin} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster]} continue
      set master [$db findMaster $faster]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      incr changed
    }
  }
  if {$changed == 0} break
  incr swapped $changed
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
}
puts "route_eco: $swapped cells moved to LVT"

# slew and capacitance on the extracted wires, for the record; a miss here goes back to
# repair at global route
report_check_types -max_slew -max_capacitance -violators

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![dict exists $footprints $name]
      || [dict get $footprints $name] ne [list [$inst getLocation] [$master getWidth] [$master getHeight]]} {
    error "route_eco.tcl: $name was added, moved or resized, which needs new wires"
  }
}
if {[llength [dict keys $footprints]] != [llength [$block getInsts]]} {
  error "route_eco.tcl: instances were removed, which needs new wires"
}
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    error "route_eco.tcl: [$net getName] lost its wires"
  }
}

lassign [route_eco_slack] setup hold
puts [format "route_eco: after, setup %.2f ps, hold %.2f ps" $setup $hold]
