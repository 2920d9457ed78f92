source $::env(TOP_FLOW)/tile_latency.tcl
source $::env(LAYER_PARASITICS_FILE)
source $::env(TOP_FLOW)/slvt.tcl

# The balanced tree will clock the top's registers as late as the tiles' own registers,
# and the SRAMs a little earlier, so setup is repaired with those latencies on their clock
# pins.
set latency [tile_clock_latency $::env(TILE_LIB_SLOW)]
set clock_pins [own_clock_pins]
set sram_pins [get_pins -quiet [lmap pin $clock_pins {
  expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
}]]
set register_pins [get_pins -quiet [lmap pin $clock_pins {
  expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin}
}]]
set_clock_latency $latency $register_pins
set_clock_latency [expr {$latency - $::sram_clock_lead}] $sram_pins
puts [format "place_repair: %d register clock pins %.1f ps late, %d SRAM clock pins %.1f ps" \
  [llength $register_pins] $latency [llength $sram_pins] [expr {$latency - $::sram_clock_lead}]]
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1

# setup, slew, then setup again where the slew repair has added buffers
repair_timing_helper -setup
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement
repair_timing_helper -setup -skip_buffer_removal
estimate_parasitics -placement
repair_design_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
unset_clock_latency $clock_pins
