# flat design as for timing, read up to its parasitics
set ::flat_load_only 1
source scripts/flat_timing.tcl

# budgets as the tile's functional SDC gives them, which a limit file may replace
set tile_sdc [need flow/constraints/mf_tile_func.sdc]
set channel [open $tile_sdc]
set text [read $channel]
close $channel
foreach name {chunk_hold_budget control_hold_budget block_hold_budget load_hold_budget} {
  if {![regexp "\nset $name (\[0-9.\]+)\n" $text -> value]} {
    fail "$tile_sdc sets no $name"
  }
  set $name $value
}
set limits [setting BOUNDARY_LIMITS ""]
if {$limits ne ""} {
  source [need $limits]
  puts "limits from $limits"
}
set groups [list \
  chunk_data $chunk_hold_budget chunk_valid $control_hold_budget chunk_active $control_hold_budget \
  chunk_first $control_hold_budget blk_data $block_hold_budget blk_valid $block_hold_budget \
  blk_load $load_hold_budget scan_in $block_hold_budget]

set ::clock_tree_built 1
read_sdc [need $sdc]
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# Each input's earliest arrival at the loads inside the tile is held against the mean of
# the tile's own early register clock, the reference that the tile's SDC gives its
# minimum input delay.
set rows {}
set short 0
foreach path $tile_paths {
  set pattern [string map {[ \\[ ] \\]} $path]
  set times {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string first "$path/" $name] != 0 || [string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    lappend times [get_property $pin arrival_min_rise]
  }
  if {![llength $times]} {
    fail "no register of $path is clocked by clk"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  foreach {group budget} $groups {
    set earliest ""
    set earliest_pin ""
    foreach net [get_nets -quiet "$pattern/$group*"] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        foreach edge {rise fall} {
          set time [get_property $load arrival_min_$edge]
          if {![string is double -strict $time] || abs($time) > 1e6} {
            fail "[get_full_name $load] has no arrival"
          }
          if {$earliest eq "" || $time < $earliest} {
            set earliest $time
            set earliest_pin [get_full_name $load]
          }
        }
      }
    }
    if {$earliest eq ""} {
      fail "$path has no load on $group"
    }
    set margin [expr {$earliest - $mean}]
    set verdict [expr {$margin < $budget ? "SHORT" : "ok"}]
    if {$margin < $budget} {
      incr short
    }
    lappend rows [format "%-18s %-12s %8.1f %8.1f %8.1f %7s %-5s %s" \
      $path $group $mean $earliest $margin $budget $verdict $earliest_pin]
  }
}

puts [format "%-18s %-12s %8s %8s %8s %7s %-5s %s" tile input clock data margin budget "" "earliest load"]
foreach row $rows {
  puts $row
}
set result [open $out/boundary_$corner.result w]
puts $result [format "%-3s %d inputs short %d" $corner [llength $rows] $short]
close $result
if {$short} {
  fail "boundary at $corner: $short tile input groups arrive inside their hold budget"
}
puts [format "%s boundary %s" [expr {$without_spef ? "ESTIMATE" : "PASS"}] $corner]
