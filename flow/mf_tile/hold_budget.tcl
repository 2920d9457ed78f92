# Boundary hold budget, handed to the top's flow. The top must bring each budgeted input
# to the tile's first loads its budget after the mean register clock (early arrivals at
# FF, as make boundary-margin reads them). Referred to the tile's clock pin and less the
# view's own hold arc, that is what the top's hold check at the pin must add, before its
# own uncertainty and clock variation, which flow/enschede_mf/tile_hold_budget.tcl takes off.
set channel [open $::env(TILE_FUNC_SDC)]
set text [read $channel]
close $channel
foreach name {chunk_hold_budget control_hold_budget block_hold_budget load_hold_budget} {
  if {![regexp "\nset $name (\[0-9.\]+)\n" $text -> value]} {
    error "hold_budget.tcl: $::env(TILE_FUNC_SDC) sets no $name"
  }
  set $name $value
}
set groups [list \
  chunk_data $chunk_hold_budget chunk_valid $control_hold_budget chunk_active $control_hold_budget \
  chunk_first $control_hold_budget blk_data $block_hold_budget blk_valid $block_hold_budget \
  blk_load $load_hold_budget scan_in $block_hold_budget]

# mean register clock, as make boundary-margin takes it
set times {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match ICG* [get_property [$pin instance] ref_name]]} {
    lappend times [get_property $pin arrival_min_rise]
  }
}
if {![llength $times]} {
  error "hold_budget.tcl: no register is clocked by clk"
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

# hold arcs of the view just written
set channel [open $lib]
set text [read $channel]
close $channel
set arc_pattern {pin\("([^"]+)"\) \{\s*direction : input;[^\{\}]*timing\(\) \{\s*related_pin : "clk";\s*timing_type : hold_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);}
set arcs [dict create]
foreach {match name rise fall} [regexp -all -inline $arc_pattern $text] {
  dict set arcs $name [list $rise $fall]
}

set out [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_hold_budget.tcl w]
puts $out "# written by flow/mf_tile/hold_budget.tcl from [file tail $lib]: hold beyond the arc a pin and edge in ps"
puts $out "# mean register clock [format %.2f $mean] ps after the clock pin"
set count 0
foreach {group budget} $groups {
  foreach port [get_ports -quiet "$group*"] {
    set name [get_full_name $port]
    if {![dict exists $arcs $name]} {
      error "hold_budget.tcl: $lib has no hold arc on $name"
    }
    lassign [dict get $arcs $name] rise_arc fall_arc
    set net [get_nets $name]
    foreach edge {rise fall} arc [list $rise_arc $fall_arc] {
      set start [get_property [sta::get_port_pin $port] arrival_min_$edge]
      set earliest ""
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set time [get_property $load arrival_min_$edge]
        if {$earliest eq "" || $time < $earliest} {
          set earliest $time
        }
      }
      if {$earliest eq "" || ![string is double -strict $start] || abs($start) > 1e6 || abs($earliest) > 1e6} {
        error "hold_budget.tcl: $name has no timed load"
      }
      set wire [expr {$earliest - $start}]
      set extra [expr {$mean + $budget - $wire - $arc}]
      puts $out [format "tile_hold_budget %s %s %.2f" $name $edge $extra]
      incr count
    }
  }
}
close $out
puts "hold_budget.tcl: mean register clock [format %.2f $mean] ps, $count pin edges written"
