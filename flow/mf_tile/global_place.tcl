# chains first, so that no spare flop is stitched
source [file join [file dirname [info script]] .. .. scripts scan_stitch.tcl]
source [file join [file dirname [info script]] .. .. scripts spare_cells.tcl]
