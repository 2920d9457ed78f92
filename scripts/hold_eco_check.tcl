# Hold of the routed top in one sign-off mode, at the fast corner alone, as sign-off
# times it: with both corners loaded, the AXI4-Lite clock, a clock generated from the
# core clock, took the slow corner's latency at the fast one too, and the flow missed
# hold on its paths that sign-off found (run release-1.2b). Writes each endpoint whose
# hold slack is under HOLD_ECO_MARGIN ps, with its slack and the instances of its worst
# hold path, for route_eco.tcl to slow down.
# The kit's SEQ views put 'when : "(ENA) + (!ENA * SE)"' on the clock gates' CLK to GCLK
# arcs, so with scan_en held at 1 OpenSTA passes no rising edge through an ICG. In run
# release-1.2d the 2,092 registers behind the top's clock gates then had no clock in
# shift mode, the port budgets were referred to a register 14.1 ps early, and this check
# read -13.54 ps at g_tile[7].u_tile/scan_in[2] where sign-off read +0.59. Sign-off reads
# the SEQ views without that condition, and so does this check.
set stripped_dir [file join [file dirname $::env(HOLD_ECO_OUT)] hold_eco_liberty]
file mkdir $stripped_dir
foreach lib $::env(FAST_LIB_FILES) {
  if {[string match *SEQ* [file tail $lib]]} {
    set copy [file join $stripped_dir [file rootname [file tail [regsub {\.gz$} $lib {}]]].lib]
    set channel [open [expr {[string match *.gz $lib] ? "|gzip -dc $lib" : $lib}]]
    set text [read $channel]
    close $channel
    set count [regsub -all {(timing_type : combinational_(?:rise|fall);\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    if {!$count} {
      error "hold_eco_check.tcl: [file tail $lib] has no clock gate arc with the enable condition"
    }
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    puts "hold_eco_check: [file tail $lib] read without the clock gates' enable condition on $count arcs"
    set lib $copy
  }
  read_liberty $lib
}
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
