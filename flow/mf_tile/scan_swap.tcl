# replace every flop by the scan flop of its size and flavour, under its own name
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {[regexp {^ICGx} [$master getName]]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    error "scan_swap.tcl: [$inst getName] is a [$master getName], which has no scan twin"
  }
  lappend flops [list $inst [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]]
}

foreach entry $flops {
  lassign $entry inst scan_master
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "scan_swap: [llength $flops] flops replaced by scan flops"
