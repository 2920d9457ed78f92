source $::env(PLATFORM_DIR)/setRC.tcl

# the platform leaves M8 and M9 without resistance, which stops the power grid analysis
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# The platform estimates clock wires at 51 ohm/um, while the trunk and the tree are routed
# on M5 and above with 19 or less.
set_wire_rc -clock -layer M5
