# Setup is repaired once more on the routed database, with parasitics extracted from its
# wires. Only threshold-voltage swaps are allowed here: they keep every footprint and pin,
# so the wires stay as routed and only the GDS changes. A miss that needs new cells or
# wires goes back to the tree and route stages.
set_propagated_clock [all_clocks]

# the flow SDC's setup margin by class is for the estimates before routing, and comes off
# here, where the wires are extracted
if {[info exists ::env(SETUP_CLASS_PINS)]} {
  set channel [open $::env(TOP_FUNC_SDC)]
  set text [read $channel]
  close $channel
  if {![regexp {\nset setup_uncertainty ([0-9.]+)\n} $text -> setup_uncertainty]} {
    error "route_eco.tcl: $::env(TOP_FUNC_SDC) sets no setup_uncertainty"
  }
  set_clock_uncertainty -setup $setup_uncertainty [get_pins $::env(SETUP_CLASS_PINS)]
}

# The wires are extracted in a process of their own, because extraction reorders the
# database's wires, and the DEF written from them then loses short segments in the GDS.
set ::env(ROUTE_ECO_ODB) $::env(RESULTS_DIR)/route_eco.odb
set ::env(ROUTE_ECO_SPEF) $::env(RESULTS_DIR)/route_eco.spef
write_db $::env(ROUTE_ECO_ODB)
exec openroad -no_init -exit [file join [file dirname [info script]] route_eco_extract.tcl] >@ stdout 2>@ stderr
read_spef $::env(ROUTE_ECO_SPEF)

proc route_eco_slack {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

lassign [route_eco_slack] setup hold
puts [format "route_eco: before, setup %.2f ps, hold %.2f ps" $setup $hold]

set block [ord::get_db_block]
set footprints {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set footprints [$inst getName] [list [$inst getLocation] [$master getWidth] [$master getHeight]]
}
set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend routed $net
  }
}

# Each cell of a path under the margin tries the next faster threshold voltage (RVT to LVT,
# LVT to SLVT), by odb alone, since the resizer's moves drop the wires of the nets that they
# touch. A swap is kept only where its path's endpoint gains and neither the worst setup
# nor the worst hold slack gets worse; the kept swaps are listed in route_eco.rpt. The
# extracted slack differs from sign-off's by a few ps, so setup keeps a margin.
set margin 8
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
# the master that a swap along the pairs {from to ...} gives, or NULL
proc route_eco_swap_master {master_name pairs} {
  foreach {from to} $pairs {
    if {[string match *$from $master_name]} {
      return [[ord::get_db] findMaster [string range $master_name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}
proc endpoint_slack {endpoint} {
  return [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
}
set report [open $::env(REPORTS_DIR)/route_eco.rpt w]
set kept {}
set tried 0
for {set round 0} {$round < 10 && $setup < $margin} {incr round} {
  # paths are read out first, since a timing update frees them
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set insts {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ni $insts} {
          lappend insts $inst
        }
      }
    }
    lappend candidates [list [get_property $endpoint is_port] [get_full_name $endpoint] $insts]
  }
  set changed 0
  foreach entry $candidates {
    lassign $entry is_port endpoint_name insts
    set endpoint [expr {$is_port ? [get_ports $endpoint_name] : [sta::find_pin $endpoint_name]}]
    foreach inst $insts {
      set from [$inst getMaster]
      set name [$from getName]
      set master [route_eco_swap_master $name $faster]
      if {$master eq "NULL"} continue
      set before [endpoint_slack $endpoint]
      if {$before >= $margin} break
      incr tried
      $inst swapMaster $master
      set after [endpoint_slack $endpoint]
      lassign [route_eco_slack] setup_after hold_after
      if {$after > $before + 0.05 && $setup_after >= $setup - 0.01 && $hold_after >= min($hold, $margin)} {
        puts $report [format "%s %s -> %s %s %.2f -> %.2f ps" [$inst getName] $name [$master getName] $endpoint_name $before $after]
        dict incr kept [string range [$master getName] [string last _ [$master getName]] end]
        set setup $setup_after
        set hold $hold_after
        incr changed
      } else {
        $inst swapMaster $from
      }
    }
  }
  if {$changed == 0} break
}
close $report
puts "route_eco: $tried swaps tried, kept [expr {[llength $kept] ? [join [lmap {vt count} $kept {format "%d to %s" $count [string trimleft $vt _]}] {, }] : {none}}]"

# hold, one mode and the fast corner at a time, where the level names its modes
if {[info exists ::env(HOLD_ECO_SDCS)]} {
  set ::env(HOLD_ECO_ODB) $::env(RESULTS_DIR)/hold_eco.odb
  source [file join [file dirname [info script]] hold_eco.tcl]
}

# slew and capacitance on the extracted wires, for the record; a miss here goes back to
# repair at global route
report_check_types -max_slew -max_capacitance -violators

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![dict exists $footprints $name]
      || [dict get $footprints $name] ne [list [$inst getLocation] [$master getWidth] [$master getHeight]]} {
    error "route_eco.tcl: $name was added, moved or resized, which needs new wires"
  }
}
if {[llength [dict keys $footprints]] != [llength [$block getInsts]]} {
  error "route_eco.tcl: instances were removed, which needs new wires"
}
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    error "route_eco.tcl: [$net getName] lost its wires"
  }
}

lassign [route_eco_slack] setup hold
puts [format "route_eco: after, setup %.2f ps, hold %.2f ps" $setup $hold]
