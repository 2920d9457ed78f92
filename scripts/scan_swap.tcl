# replace every flop by the scan flop of its size and flavour, under its own name
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# flops of the clocks in SCAN_SKIP_CLOCKS stay out of the chains
set skipped {}
if {[info exists ::env(SCAN_SKIP_CLOCKS)] && $::env(SCAN_SKIP_CLOCKS) ne ""} {
  foreach cell [all_registers -cells -clock [get_clocks $::env(SCAN_SKIP_CLOCKS)]] {
    dict set skipped [[sta::sta_to_db_inst $cell] getName] 1
  }
}

set flops {}
set left_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[regexp {^ICGx} [$master getName]]} continue
  if {[dict exists $skipped [$inst getName]]} {
    lappend left_out "[$inst getName] ([$master getName])"
    continue
  }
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
if {[llength $left_out]} {
  puts "scan_swap: [llength $left_out] flops of $::env(SCAN_SKIP_CLOCKS) left out:"
  foreach name $left_out {
    puts "  $name"
  }
}
