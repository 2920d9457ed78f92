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
# For the same reason the inputs on the core clock get 20 ps more setup budget here: in
# run release-1.2b flat timing read in_tkeep[2] to u_pass_control's slot count 3.6 ps
# short at SS, where the top alone met it.
set_input_delay {*}$core -max 400 [get_ports {in_tdata[*] in_tkeep[*] in_tlast in_tvalid scan_in[*]}]
set_input_delay {*}$core -max 445 [get_ports rec_tready]

# hold margin by class
# The flow repairs hold with 6 ps of margin. On the routed top of run release-1.1b,
# registers that the tree-stage estimate had within 6 ps of that margin read up to
# 15.5 ps less hold at sign-off in the window and block-best units, up to 8.9 ps less in
# pass control, the merges, the input unit and the record path, and at most 3.7 ps less
# elsewhere. The tiles' scan inputs, driven from the top's ports, read 20.7 ps less
# after routing than at global route in run release-1.2a. Their clock pins
# carry the difference as more hold uncertainty here.
set tile_hold_extra 24
set hold_classes [list \
  $tile_hold_extra {g_tile*/clk} \
  12 {u_window/*/CLK u_result/g_block*/CLK} \
  6 {u_pass_control/*/CLK u_result/g_merge*/CLK u_input/*/CLK u_result/u_record/*/CLK u_result/u_record_fifo/*/CLK}]

# A pin's uncertainty replaces its clock's for setup too, so setup is given again.
foreach {extra patterns} $hold_classes {
  set pins [get_pins $patterns]
  set_clock_uncertainty -setup $setup_uncertainty $pins
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] $pins
}

# The phase tolerance between clk and lite_clk replaces the classes' uncertainty on the
# paths between them, so their hold margin is given again.
set lite_hold_extra 6
set_clock_uncertainty -from clk -to lite_clk -hold [expr {$hold_uncertainty + $lite_lag + $lite_hold_extra}]
set_clock_uncertainty -from lite_clk -to clk -hold [expr {$hold_uncertainty + $lite_lead + $lite_hold_extra}]

# setup margin by class
# The tiles' outputs into the merges are the one class that the estimates before routing
# read optimistic. On the routed netlist of run release-1.2d at SS the global-route
# estimate read it at +8.17 ps and extraction at -26.76 ps (the route ECO then took 198
# swaps), while every other class read 5 to 35 ps better once extracted. The estimate
# clocks the merges' registers late, since their tree's double-spaced nets extract at 0.08
# to 0.15 fF/um against the layers' 0.17 to 0.19, and the tiles' output nets beside the
# tiles' obstructions extract 30% above it. With 35 ps more setup uncertainty on the
# merges' clock pins the global-route estimate read the class at -26.83 ps. route_eco.tcl
# takes the margin off again, since it reads extracted wires.
set merge_setup_extra 35
set_clock_uncertainty -setup [expr {$setup_uncertainty + $merge_setup_extra}] [get_pins $::env(SETUP_CLASS_PINS)]

# boundary hold budget of the tiles
# Once the tree is built, each budgeted tile pin gets what its budget asks beyond the
# tile's hold arc and the uncertainty above, so that hold repair adds the delay before the
# broadcast fans out where a pin would come inside its budget. The top's own timing views
# leave it out, since it is a repair target, not a timing arc.
if {[info exists ::clock_tree_built] && $::clock_tree_built && ![info exists ::top_views]} {
  source $::env(TOP_FLOW)/tile_hold_budget.tcl
  set budget_pins [apply_tile_hold_budget $::env(TILE_HOLD_BUDGET) [expr {$hold_uncertainty + $tile_hold_extra}]]
  puts "boundary hold budget: $budget_pins tile pin edges get extra hold"
}
