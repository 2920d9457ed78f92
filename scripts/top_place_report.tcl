source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement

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
