# Hold of the routed top in one sign-off mode, at the fast corner alone, as sign-off
# times it: with both corners loaded, the AXI4-Lite clock, a clock generated from the
# core clock, took the slow corner's latency at the fast one too, and the flow missed
# hold on its paths that sign-off found (run release-1.2b). Writes each endpoint whose
# hold slack is under HOLD_ECO_MARGIN ps, with its slack and the instances of its worst
# hold path, for route_eco.tcl to slow down.
source [file join [file dirname [info script]] fast_liberty.tcl]
read_fast_liberty $::env(FAST_LIB_FILES) [file rootname $::env(HOLD_ECO_OUT)]_liberty
read_db $::env(HOLD_ECO_ODB)
read_spef $::env(ROUTE_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_ECO_SDC)
set_propagated_clock [all_clocks]

# the tiles' boundary hold budget, beyond the hold uncertainty of every mode
set channel [open $::env(TOP_FUNC_SDC)]
set text [read $channel]
close $channel
if {![regexp {\nset hold_uncertainty ([0-9.]+)\n} $text -> uncertainty]} {
  error "hold_eco_check.tcl: $::env(TOP_FUNC_SDC) sets no hold_uncertainty"
}
source $::env(TOP_FLOW)/tile_hold_budget.tcl
puts "hold_eco_check: [apply_tile_hold_budget $::env(TILE_HOLD_BUDGET) $uncertainty] tile pin edges get extra hold"

set margin $::env(HOLD_ECO_MARGIN)
set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "hold_eco_check: %s at the fast corner, worst hold %.2f ps" \
  [file tail $::env(HOLD_ECO_SDC)] $worst]

set out [open $::env(HOLD_ECO_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  # The data path starts at the startpoint (the launching register's output or an input
  # port); any clock network before it is left alone.
  set start [get_full_name [get_property $path startpoint]]
  set insts {}
  set data 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    if {!$data} {
      if {$pin_name ne $start} continue
      set data 1
    }
    if {![get_property $pin is_port]} {
      set name [get_full_name [$pin instance]]
      if {$name ni $insts} {
        lappend insts $name
      }
    }
  }
  if {!$data} {
    error "hold_eco_check.tcl: the path to [get_full_name $endpoint] does not pass its startpoint $start"
  }
  puts $out [list [get_full_name $endpoint] [get_property $path slack] $insts]
  incr count
}
close $out
puts "hold_eco_check: $count endpoints under $margin ps"
