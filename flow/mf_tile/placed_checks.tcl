# the placed tile must be fully constrained, legal and supplied, or the flow stops here
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks]} {
  error "placed_checks.tcl: check_setup found unconstrained endpoints, several clocks on a register or loops"
}

# Spare flops are the only registers without a clock. They wait for a metal-only change
# with their clock pin on the group's tie-low net, and any other unclocked register fails.
set unclocked {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]]} continue
  set cell [get_full_name [get_cells -of_objects $pin]]
  set net [get_nets -quiet -of_objects $pin]
  if {[string match spare_g*_flop* $cell] && $net ne "" && [string match spare_g*_low [get_full_name $net]]} {
    incr spare_flops
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "placed_checks.tcl: [llength $unclocked] register clock pins have no clock, such as [lrange $unclocked 0 2]"
}
puts "placed_checks: every register is clocked but $spare_flops spare flops, whose clocks are tied low"

# buffers from placement repair join the rails before the supplies are checked
global_connect

set block [ord::get_db_block]
set core [$block getCoreArea]
set floating {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "placed_checks.tcl: macro [$inst getName] is not fixed inside the core"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "placed_checks.tcl: [llength $floating] supply pins are unconnected, such as [lrange $floating 0 2]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
