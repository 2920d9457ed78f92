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
# count into every arc.
set ::tile_views 1
if {$source ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(TILE_FUNC_SDC)
if {$source ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# the model starts at the clock port, so it holds the tree's latency
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
report_clock_latency -include_internal_latency
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
