# Scan hops of the top against clock arrival: for each register's SI pin, the register
# that launches into it (through any hold buffers), the difference of their clock
# arrivals at FF (capture minus launch) and the hold buffers on the hop, binned by 20 ps.
# Run in the top's flow environment on a routed database with sign-off's extraction:
#   ODB=... SDC=... SPEF_FF=... make -C $FLOW_HOME DESIGN_CONFIG=flow/enschede_mf/config.mk \
#     run RUN_SCRIPT=$PWD/scripts/scan_hops.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef -corner fast $::env(SPEF_FF)
# builds the timing graph that the arrival queries read
report_worst_slack -min
set block [ord::get_db_block]

proc clock_arrival {name} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set pin [get_pins -quiet "$name/CLK"]
  if {[llength $pin] != 1} {
    return ""
  }
  return [get_property $pin arrival_min_rise]
}

set hops 0
set skipped 0
set buffers 0
set bins {}
set bin_buffers {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set count 0
  set driver [[$si getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
    incr count
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  # hops from ports and tile pins have no launching register here
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    incr skipped
    continue
  }
  set launch [clock_arrival [[$driver getInst] getName]]
  set capture [clock_arrival [$inst getName]]
  if {$launch eq "" || $capture eq ""} {
    incr skipped
    continue
  }
  incr hops
  incr buffers $count
  set bin [expr {int(floor(($capture - $launch) / 20.0)) * 20}]
  dict incr bins $bin
  dict incr bin_buffers $bin $count
}
puts "scan_hops: $hops hops between registers, $buffers hold buffers on them, $skipped SI pins from ports, tiles or unclocked cells"
puts [format "%-22s %6s %13s" "capture - launch (ps)" hops "hold buffers"]
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "%-22s %6d %13d" "$bin to [expr {$bin + 20}]" [dict get $bins $bin] [dict get $bin_buffers $bin]]
}
