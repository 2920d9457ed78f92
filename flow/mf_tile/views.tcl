source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(TILE_VIEWS_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$source.spef]} {
  read_spef $::env(RESULTS_DIR)/$source.spef
} else {
  estimate_parasitics -placement
}

# The constraints are read without the input driver, which write_timing_model would
# count into every arc. The flow's SDC leaves scan_en and test_mode free, so that the
# view keeps their arcs for the top's shift mode.
set ::tile_views 1
if {$source ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$source ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# the model starts at the clock port, so it holds the tree's latency
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
report_clock_latency -include_internal_latency

# input slew
# Every arc is a scalar. Setup is written at the slew limit that the view puts on its
# inputs, the kit's own limit on the cells behind them, and hold at a sharp edge.
set input_slew_limit 320
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk VDD VSS}} {
    lappend data_inputs $port
  }
}
set_input_transition -max $input_slew_limit $data_inputs
set_input_transition -min 0 $data_inputs

set lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $lib

source [file join [file dirname [info script]] .. .. scripts views_slew.tcl]
limit_input_slew $lib [lmap port $data_inputs {get_full_name $port}] $input_slew_limit

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# the boundary hold budget for the top's flow
if {$corner eq "fast"} {
  source [file join [file dirname [info script]] hold_budget.tcl]
}
