proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# inputs
set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set out [setting FLAT_OUT build/flat_timing]
set top_netlist [setting TOP_NETLIST build/signoff/enschede_mf/layout/final.v]
set tile_netlist [setting TILE_NETLIST build/signoff/mf_tile/layout/final.v]
set top_spef [setting TOP_SPEF build/signoff/enschede_mf/parasitics/$corner.spef]
set tile_spef [setting TILE_SPEF build/signoff/mf_tile/parasitics/$corner.spef]
set sdc [setting FLAT_SDC flow/constraints/enschede_mf_$mode.sdc]
set without_spef [setting FLAT_WITHOUT_SPEF 0]
set unlinked_limit 0
set unannotated_limit 10
set tiles 8
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
file mkdir $out

# libraries
# every threshold flavour that either netlist uses is read, so that no cell is left unlinked
set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set flavours {}
foreach netlist [list $top_netlist $tile_netlist] {
  set channel [open [need $netlist]]
  set text [read $channel]
  close $channel
  foreach {suffix flavour} {R RVT L LVT SL SLVT SRAM SRAM} {
    if {$flavour ni $flavours && [regexp "_ASAP7_75t_$suffix\\s" $text]} {
      lappend flavours $flavour
    }
  }
}
unset text
puts "threshold flavours: $flavours"

# releases as the platform's configuration names them
# the SIMPLE libraries put timing groups on output ports, which are skipped with a warning each
suppress_msg 1212
foreach flavour $flavours {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty [need $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release]
  }
}

# SRAM views are typical only, and the SDC derates them
foreach sram {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty [need $kit/lib/NLDM/$sram.lib]
}

# netlists
# the tile is read as a netlist and no Liberty view of it is loaded, so its
# instances link to its gates
read_verilog $tile_netlist
read_verilog $top_netlist
link_design enschede_mf

set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
puts "unlinked instances: [llength $unlinked]"
foreach name [lrange $unlinked 0 9] {
  puts "  $name"
}
if {[llength $unlinked] > $unlinked_limit} {
  fail "[llength $unlinked] unlinked instances, more than $unlinked_limit"
}

set tile_paths {}
for {set i 0} {$i < $tiles} {incr i} {
  set path "g_tile\[$i\].u_tile"
  set instance [get_cells -quiet "g_tile\\\[$i\\\].u_tile"]
  if {[llength $instance] != 1 || ![get_property $instance is_hierarchical]} {
    fail "$path is not linked to the tile netlist"
  }
  lappend tile_paths $path
}
puts "leaf instances: [sta::network_leaf_instance_count]"

# parasitics
if {$without_spef} {
  puts "ESTIMATE no parasitics read: wires are ideal, so no figure below is a sign-off figure"
} else {
  read_spef [need $top_spef]
  need $tile_spef
  foreach path $tile_paths {
    read_spef -path $path $tile_spef
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set listing [open $out/parasitics_$corner.txt w]
  puts $listing $annotation
  close $listing
  if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> names partial]} {
    fail "no parasitic annotation report"
  }

  # dummy clock loads and unused inputs drive no load, so they need no parasitics
  set unannotated {}
  foreach name [split [string trim $names] "\n"] {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      # a port's net carries the port's name
      set driver [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if {$driver eq ""
        || ($net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                           || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]))} {
      lappend unannotated $name
    }
  }
  puts "drivers without parasitics: [llength $unannotated] with loads, $partial in part (listed in $out/parasitics_$corner.txt)"
  foreach name [lrange $unannotated 0 9] {
    puts "  $name"
  }
  if {[llength $unannotated] + $partial > $unannotated_limit} {
    fail "[expr {[llength $unannotated] + $partial}] nets without full parasitics, more than $unannotated_limit"
  }
}

# clock tree scripts stop here and apply the SDC themselves
if {[info exists ::flat_load_only]} {
  return
}

# constraints
# the tree is built, so the port budgets refer to the mean register arrival
set ::clock_tree_built 1
read_sdc [need $sdc]

# with the tree built, the SDC's port budgets have propagated every clock already, and
# propagating them again would time the whole design a second time
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# setup at SS, hold at FF
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
set violations [sta::endpoint_violation_count $side]
if {![string is double -strict $worst] || abs($worst) > 1e6 || ![string is double -strict $total]} {
  fail "$mode $corner: no $check slack computed (worst '$worst')"
}

set report $out/${mode}_$corner.rpt
report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format summary
report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 > $report
puts "paths: $report"

set figures [format "%-6s %-6s %-5s %9.1f %10.1f %7d" $mode $corner $check $worst $total $violations]
if {$worst < 0} {
  set verdict FAIL
} elseif {$without_spef} {
  set verdict ESTIMATE
} else {
  set verdict PASS
}
set result [open $out/${mode}_$corner.result w]
puts $result "$figures $verdict"
close $result
puts "flat $check $mode $corner: worst [format %.1f $worst] ps, tns [format %.1f $total] ps, $violations endpoints failing"
if {$verdict eq "FAIL"} {
  fail "$mode $corner $check slack [format %.1f $worst] ps"
}
puts "$verdict $mode $corner $check"
