# the placed tile must be fully constrained, legal and supplied, or the flow stops here
if {![check_setup -verbose]} {
  error "placed_checks.tcl: check_setup found unconstrained endpoints or missing clocks"
}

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
