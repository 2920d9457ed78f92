# Port delays refer to a register at the mean clock arrival once the tree is built, so the
# constraints are read again before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement

# hold buffers move cells, so setup is repaired once more where they landed
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
