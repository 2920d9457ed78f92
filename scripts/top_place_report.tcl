source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement
set clock_tree [string match 4_* $::env(TOP_STAGE)]
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# die, channels and density
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "die %.2f x %.2f um, aspect %.3f" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {double([$die dx]) / [$die dy]}]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
foreach macro [lsort -real -index 2 $macros] {
  puts [format "macro %-36s %-3s %8.3f %8.3f %8.3f %8.3f" {*}$macro]
}
report_design_area

# Exit and lead pins of each block boundary: both ends of every column's vector must lie
# on the same side of each window bank's centre line, and the run beside a bank is counted.
set banks {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mf_tile" && [regexp {g_tile\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    lappend banks [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
proc pin_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set crossings 0
for {set boundary 0} {$boundary < 7} {incr boundary} {
  set exit_tile [dict get $tiles $boundary]
  set lead_tile [dict get $tiles [expr {$boundary + 1}]]
  set exit_xs {}
  set lead_xs {}
  set beside 0.0
  set crossed 0
  for {set bit 0} {$bit < 160} {incr bit} {
    set exit_x [pin_x $exit_tile "run_exit\[$bit\]"]
    set lead_x [pin_x $lead_tile "run_lead\[$bit\]"]
    lappend exit_xs $exit_x
    lappend lead_xs $lead_x
    set low [expr {min($exit_x, $lead_x)}]
    set high [expr {max($exit_x, $lead_x)}]
    foreach bank $banks {
      lassign $bank name bank_low bank_high
      set centre [expr {($bank_low + $bank_high) / 2}]
      if {$low < $centre && $high > $centre} {
        incr crossed
      }
      set beside [expr {max($beside, min($high, $bank_high) - max($low, $bank_low))}]
    }
  }
  incr crossings $crossed
  puts [format "boundary %d/%d: exits of %s at x %.1f to %.1f, leads of %s at x %.1f to %.1f, %d vectors cross a bank centre, longest run beside a bank %.1f um" \
    $boundary [expr {$boundary + 1}] [$exit_tile getName] [tcl::mathfunc::min {*}$exit_xs] [tcl::mathfunc::max {*}$exit_xs] \
    [$lead_tile getName] [tcl::mathfunc::min {*}$lead_xs] [tcl::mathfunc::max {*}$lead_xs] $crossed $beside]
}
puts "exit and lead vectors crossing a bank: $crossings"

# cells of the top's own logic by unit, without macros, taps and the flow's buffers
array set cells {}
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set path [split [$inst getName] /]
  if {[llength $path] == 1} {
    set unit [expr {[regexp {^(input|output|place|rebuffer|split|clone|wire|max_cap|max_length|hold)\d+} [$inst getName]] ? "(flow buffers)" : "(top level)"}]
  } elseif {[lindex $path 0] eq "u_result" && [llength $path] > 2} {
    set unit [regsub -all {\\?\[[0-9]+\\?\]} "u_result/[lindex $path 1]" {}]
  } else {
    set unit [lindex $path 0]
  }
  incr cells($unit)
  set area($unit) [expr {[info exists area($unit)] ? $area($unit) : 0.0}]
  set area($unit) [expr {$area($unit) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set total 0
foreach unit [lsort [array names cells]] {
  puts [format "unit %-28s %7d cells %9.1f um2" $unit $cells($unit) $area($unit)]
  incr total $cells($unit)
}
puts "unit total $total cells"

# timing at the slow corner
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -path_group clk -group_path_count 3 -fields {fanout cap slew} -digits 1

# paths between the top's own registers, SRAMs and ports, leaving out the tiles, whose
# view carries its internal clock latency in every arc
set own_cells [get_cells -quiet [lmap cell [all_registers -cells] {
  expr {[get_property $cell ref_name] eq "mf_tile" ? [continue] : $cell}
}]]
puts "top-only paths:"
report_checks -path_delay max -corner slow -from [concat $own_cells [all_inputs]] -to [concat $own_cells [all_outputs]] \
  -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -from [concat $own_cells [all_inputs]] -to [concat $own_cells [all_outputs]] \
  -path_group clk -group_path_count 2 -fields {fanout cap slew} -digits 1

# Paths across the tile boundary. A balanced tree clocks the top's registers and SRAMs as
# late as the tile's own registers, so that insertion (TILE_CLOCK_LATENCY, ps) is set on
# their clock pins before the tree is built.
set tiles [get_cells -quiet [lmap cell [all_registers -cells] {
  expr {[get_property $cell ref_name] eq "mf_tile" ? $cell : [continue]}
}]]
if {!$clock_tree && [info exists ::env(TILE_CLOCK_LATENCY)]} {
  set own_clock_pins [get_pins -quiet [lmap pin [all_registers -clock_pins] {
    expr {[get_property [get_cells -of_objects $pin] ref_name] eq "mf_tile" ? [continue] : $pin}
  }]]
  set_clock_latency $::env(TILE_CLOCK_LATENCY) $own_clock_pins
  puts "top registers and SRAMs clocked $::env(TILE_CLOCK_LATENCY) ps late on [llength $own_clock_pins] clock pins"
  report_tns -digits 1
  report_wns -digits 1
  puts "top-only paths at that latency:"
  report_checks -path_delay max -corner slow -from [concat $own_cells [all_inputs]] -to [concat $own_cells [all_outputs]] \
    -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
puts "paths into the tiles:"
report_checks -path_delay max -corner slow -to $tile_inputs -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -to $tile_inputs -path_group clk -group_path_count 1 -fields {fanout cap slew} -digits 1
puts "paths out of the tiles:"
report_checks -path_delay max -corner slow -from $tiles -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -from $tiles -path_group clk -group_path_count 1 -fields {fanout cap slew} -digits 1
foreach group {chunk_data blk_data run_exit run_lead run_best_length} {
  set pins [get_pins -quiet -of_objects $tiles -filter "name =~ $group*"]
  if {[llength $pins] == 0} continue
  if {[string match run_* $group]} {
    set path [find_timing_paths -path_delay max -corner slow -through $pins]
  } else {
    set path [find_timing_paths -path_delay max -corner slow -to $pins]
  }
  puts [format "worst %-16s slack %.1f ps" $group [get_property $path slack]]
}

# clock arrival at the tiles' clock pins and the top's registers after the tree
if {$clock_tree} {
  report_clock_skew -setup -digits 1
  report_clock_latency -clock clk -include_internal_latency -digits 1
}
