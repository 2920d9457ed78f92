# flat design as for timing, read up to its parasitics
set ::flat_load_only 1
source scripts/flat_timing.tcl

# limits of the clock plan, which a limit file may replace
set insertion_limit 595
set skew_limit 100
set limits [setting CLOCK_TREE_LIMITS ""]
if {$limits ne ""} {
  source [need $limits]
  puts "limits from $limits"
}

# functional constraints without derates, so that the figures are those of the tree
set ::clock_tree_built 1
read_sdc [need $sdc]
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}
unset_timing_derate

# arrival at every register clock pin of clk
# it counts from the input of the driving cell that the SDC puts on the clk port, about 6 ps
# earlier than the port itself at SS
# clock gates are cells of the tree rather than its sinks, and the SRAMs are not registers,
# so both are left out
set pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^(ICG|fakeram)} [get_property [$pin instance] ref_name]]} {
    continue
  }
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    fail "$name has no clock arrival"
  }
  if {![regexp {^(g_tile\[\d+\]\.u_tile)/} $name -> level]} {
    set level top
  }
  dict lappend pins $level [list $time $name]
}

# each tile and the top alone, then all together
# a level without registers on clk was left unlinked or unclocked, so it fails
puts [format "%-18s %9s %9s %9s %7s" level registers earliest latest skew]
set all {}
foreach level [concat top $tile_paths] {
  if {![dict exists $pins $level]} {
    fail "no register of $level is clocked by clk"
  }
  set sorted [lsort -real -index 0 [dict get $pins $level]]
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  puts [format "%-18s %9d %9.1f %9.1f %7.1f" $level [llength $sorted] $earliest $latest [expr {$latest - $earliest}]]
  lappend all {*}$sorted
}
set all [lsort -real -index 0 $all]
lassign [lindex $all 0] earliest early_pin
lassign [lindex $all end] latest late_pin
set skew [expr {$latest - $earliest}]
puts [format "%-18s %9d %9.1f %9.1f %7.1f" all [llength $all] $earliest $latest $skew]
puts "earliest: $early_pin"
puts "latest: $late_pin"

set listing [open $out/clock_arrivals_$corner.txt w]
foreach entry [lreverse $all] {
  puts $listing [format "%8.1f %s" {*}$entry]
}
close $listing

# SRAM clock pins for comparison
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      continue
    }
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
      puts [format "sram %-40s %9s" [get_full_name $sram] open]
    } else {
      puts [format "sram %-40s %9.1f" [get_full_name $sram] [get_property $pin arrival_max_rise]]
    }
  }
}

# judged at SS, and FF is for information
set figures [format "%-3s %9d %10.1f %8.1f" $corner [llength $all] $latest $skew]
if {$corner ne "SS"} {
  set verdict INFO
} elseif {$latest > $insertion_limit || $skew > $skew_limit} {
  set verdict FAIL
} elseif {$without_spef} {
  set verdict ESTIMATE
} else {
  set verdict PASS
}
set result [open $out/clock_tree_$corner.result w]
puts $result "$figures $verdict"
close $result
puts [format "clock tree %s: insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" \
  $corner $latest $insertion_limit $skew $skew_limit]
if {$verdict eq "FAIL"} {
  fail "clock tree at $corner: insertion [format %.1f $latest] ps, skew [format %.1f $skew] ps"
}
puts "$verdict clock tree $corner"
