# MBIST runs at core speed on the functional clocks, ports and exceptions
source flow/constraints/enschede_mf_func.sdc
