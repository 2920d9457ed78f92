source flow/constraints/enschede_mf_func.sdc

# a setup uncertainty above the period, so that every core path must fail
set_clock_uncertainty -setup 1000 [get_clocks clk]
