source $::env(TOP_FLOW)/../../scripts/scan_stitch.tcl
source $::env(TOP_FLOW)/broadcast.tcl
