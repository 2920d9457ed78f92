# MBIST runs at core speed on the functional clocks, ports and exceptions. The SRAM
# wrappers' select is decoded from the controller's state, so no case analysis holds it,
# and both the functional and the BIST paths into the SRAMs are timed in this mode.
source flow/constraints/enschede_mf_func.sdc
