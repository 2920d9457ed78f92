# Port delays refer to a register at the mean clock arrival once the tree is built, so the
# constraints are read again before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup

# The kit's RVT delay cells (HB1xp67 to HB4xp67) are barred with the other xp cells and are
# freed for hold repair alone, so that an endpoint short of hold takes one delay cell
# rather than a chain of buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
detailed_placement

# hold buffers move cells, so setup is repaired once more where they landed
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
