source $::env(TOP_FLOW)/../../scripts/scan_stitch.tcl
source $::env(TOP_FLOW)/broadcast.tcl
source $::env(TOP_FLOW)/../../scripts/spare_cells.tcl
source $::env(TOP_FLOW)/revision_place.tcl
