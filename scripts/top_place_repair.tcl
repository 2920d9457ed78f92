# libraries and placed design
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPAIR_INPUT_ODB)
read_sdc $::env(REPAIR_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# The top's registers and SRAMs are clocked as late as the tiles' own registers, as the
# balanced tree will clock them, so that setup repair sees the boundary paths' real budget.
set own_clock_pins [get_pins -quiet [lmap pin [all_registers -clock_pins] {
  expr {[get_property [get_cells -of_objects $pin] ref_name] eq "mf_tile" ? [continue] : $pin}
}]]
set_clock_latency $::env(TILE_CLOCK_LATENCY) $own_clock_pins
puts "top registers and SRAMs clocked $::env(TILE_CLOCK_LATENCY) ps late on [llength $own_clock_pins] clock pins"

# before
set block [ord::get_db_block]
puts "before: [llength [$block getInsts]] instances"
report_design_area
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "before: $slew_violations slew and $cap_violations capacitance violations"

# repair
if {$slew_violations > 0 || $cap_violations > 0} {
  repair_design
  estimate_parasitics -placement
}
repair_timing -setup -verbose
estimate_parasitics -placement

# Buffer removal in the first pass leaves the long broadcast wires to the far tiles over
# the slew limit, so those are buffered again and timing is repaired once more without it.
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -verbose
estimate_parasitics -placement

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# after
puts "after: [llength [$block getInsts]] instances"
puts "after: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_design_area
report_tns -digits 1
report_wns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -path_group clk -fields {fanout cap slew} -digits 1
set tiles [get_cells -quiet [lmap cell [all_registers -cells] {
  expr {[get_property $cell ref_name] eq "mf_tile" ? $cell : [continue]}
}]]
foreach group {chunk_data blk_data} {
  set path [find_timing_paths -path_delay max -corner slow -to [get_pins -of_objects $tiles -filter "name =~ $group*"]]
  puts [format "worst %-12s slack %.1f ps" $group [get_property $path slack]]
}

write_db $::env(REPAIR_OUTPUT_ODB)
