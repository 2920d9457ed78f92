source $::env(TOP_FUNC_SDC)

# The flow leaves scan_en and test_mode free, so that repair buffers the scan enable and
# fixes hold on the shift paths. Sign-off holds both by case analysis in each mode.
unset_case_analysis [get_ports {test_mode scan_en}]
# Both are static within each sign-off mode and change only between shift and capture,
# so their paths get the whole cycle. With 300 ps of input delay, repair after the tree
# chased the scan enable tree at 1,568 endpoints.
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]
# Their setup paths are false in every sign-off mode, where case analysis holds both
# constant; left in, the tiles' scan_en arcs (82 ps short in run top-route-2) were the worst
# paths of every repair. Their hold paths stay.
set_false_path -setup -from [get_ports {test_mode scan_en}]

# Flat timing refers the port budgets to the mean arrival over every register, tiles
# included, which sat about 17 ps after the top's own registers in run top-route-1, so
# the scan outputs get 20 ps more hold to repair here.
set_output_delay {*}$core -min -20 [get_ports {scan_out[*]}]
