# The clock gates sit high in the tree, about 120 ps ahead of the registers that time
# chunk_first and blk_load, and the RVT gate's 60 ps setup then leaves those enables no room.
# The LVT gate has the same footprint and 16 ps less setup.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster ICGx1_ASAP7_75t_L]
  }
}

source [file join [file dirname [info script]] .. .. scripts tree_repair.tcl]

# repaired tree and timing
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay min -format full_clock_expanded
