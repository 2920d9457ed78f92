# Setup is repaired once more on the routed database, with parasitics extracted from its
# wires. Only threshold-voltage swaps are allowed here: they keep every footprint and pin,
# so the wires stay as routed and only the GDS changes. A miss that needs new cells or
# wires goes back to the tree and route stages.
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X

# one extraction serves both corners, as in the final report
proc route_eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/route_eco.spef
  read_spef $::env(RESULTS_DIR)/route_eco.spef
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

lassign [route_eco_extract] setup hold
puts [format "route_eco: before, setup %.2f ps, hold %.2f ps" $setup $hold]

set block [ord::get_db_block]
set footprints {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set footprints [$inst getName] [list [$inst getLocation] [$master getWidth] [$master getHeight]]
}

# The extracted slack still differs from sign-off's by a few ps, so setup keeps a margin.
# the global router must track the swapped cells, or the resizer's callbacks crash
if {$setup < 8} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 8 -sequence vt_swap -match_cell_footprint -verbose
  global_route -end_incremental
}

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

lassign [route_eco_extract] setup hold
puts [format "route_eco: after, setup %.2f ps, hold %.2f ps" $setup $hold]
