source /opt/signoff/sdc.tcl

# clocks
# both core clocks come from the tester at the shift rate and in phase, so lite_clk
# is a clock of its own here rather than the divided one
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name lite_clk -period 5000 [get_ports s_axil_aclk]
create_clock -name tck -period 20000 [get_ports tck]
set setup_uncertainty 30
set hold_uncertainty 8
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# phase of s_axil_aclk at its pin, from 15 ps ahead of clk to 100 ps behind it
set lite_lead 15
set lite_lag 100
set_clock_uncertainty -from clk -to lite_clk -setup [expr {$setup_uncertainty + $lite_lead}]
set_clock_uncertainty -from clk -to lite_clk -hold [expr {$hold_uncertainty + $lite_lag}]
set_clock_uncertainty -from lite_clk -to clk -setup [expr {$setup_uncertainty + $lite_lag}]
set_clock_uncertainty -from lite_clk -to clk -hold [expr {$hold_uncertainty + $lite_lead}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM Liberty views are typical only, so they take twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32}]

# shift mode opens every clock gate and selects the scan input of every flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# tester ports on the core clock
set core [at_mean_arrival clk]
set core_inputs [get_ports {in_tdata[*] in_tkeep[*] in_tlast in_tvalid rec_tready test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {in_tready rec_tdata[*] rec_tlast rec_tvalid scan_out[*]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# axi4-lite
set lite [at_mean_arrival lite_clk]
set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$lite -max 2000 $lite_inputs
set_input_delay {*}$lite -min 0 $lite_inputs
set_output_delay {*}$lite -max 2000 $lite_outputs
set_output_delay {*}$lite -min 0 $lite_outputs

# jtag
set jtag [at_mean_arrival tck]
set_input_delay {*}$jtag -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 8000 [get_ports {tdo tdo_en}]
set_output_delay {*}$jtag -min 0 [get_ports {tdo tdo_en}]

# tck against the core clocks: the MBIST request level passes through a two-flop
# synchronizer and the status word through a request and acknowledge handshake, so
# each path is bounded to one core period and never held
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# resets: each is sampled by its domain's three-flop synchronizer, so it is bounded
# to one functional period of that domain and has no hold requirement
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1886 -ignore_clock_latency -from [get_ports s_axil_aresetn]
set_false_path -hold -from [get_ports s_axil_aresetn]

# trst_n clears the TAP asynchronously while tck is stopped, so only its
# recovery within one tck period is bounded
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
