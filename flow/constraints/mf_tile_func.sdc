source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode keeps scan shift off and every clock gate under its own enable
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The timing views for the top are written without the driver, which write_timing_model
# would count into every arc.
if {![info exists ::tile_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# tile ports
# of the 620 ps stage across the tile edge the tile keeps 140 ps and the top 480 ps, so with
# 30 ps uncertainty and about 70 ps of flop setup or clock to output 943 - 30 - 70 - 140 = 703 ps lie outside
set core [at_mean_arrival clk]
set tile_inputs [get_ports {rst_n chunk_data[*] chunk_valid chunk_active chunk_first blk_data[*] blk_valid[*] blk_load scan_in[*]}]
set tile_outputs [get_ports {run_best_valid run_best_length[*] run_best_diagonal[*] run_best_row[*] run_edge_valid run_exit[*] run_lead[*] scan_out[*]}]
set_input_delay {*}$core -max 700 $tile_inputs
set_input_delay {*}$core -min 0 $tile_inputs

# boundary hold budget
# The top drives the chunk and block inputs from its own clocked logic through the
# broadcast, and the scan inputs from its ports through its own buffers, and guarantees
# them at every tile pin this long after the tile's mean register clock, so that hold
# delay is not repeated in all eight tiles. The top's hold check against the tile's
# fast view meets each tile's own arcs, and make boundary-margin holds the routed top,
# read flat at FF, to these figures at every tile pin.
set chunk_hold_budget 40
set control_hold_budget 30
set block_hold_budget 20
# blk_load leaves one register of the pass control per tile with no repeater, and
# reached g_tile[7], beside those registers, 9.3 ps after its mean clock in run
# release-1.2b (make boundary-margin), under the block budget of 20 ps
set load_hold_budget 0
set_input_delay {*}$core -min $chunk_hold_budget [get_ports {chunk_data[*]}]
set_input_delay {*}$core -min $control_hold_budget [get_ports {chunk_valid chunk_active chunk_first}]
set_input_delay {*}$core -min $block_hold_budget [get_ports {blk_data[*] blk_valid[*] scan_in[*]}]
set_input_delay {*}$core -min $load_hold_budget [get_ports blk_load]
set_output_delay {*}$core -max 700 $tile_outputs
set_output_delay {*}$core -min 0 $tile_outputs
