# four chains of equal length, one for each quarter of the tile from west to east. Each
# chain runs down and up through four columns of its quarter, so it starts and ends at
# the north edge beside its scan_in and scan_out pins.
set block [ord::get_db_block]
set chains 4
set columns 4
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains * $columns} {
  error "scan_stitch.tcl: only $count scan flops"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set group [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set size [llength $group]
    set strip [lrange $group [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
    if {$column % 2} {
      lappend order {*}[lsort -integer -increasing -index 1 $strip]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $strip]
    }
  }

  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $source
  }
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $source
    }
  }

  # scan_out is tied low in the RTL: drop the tie cell and drive the port from the chain
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    set drivers [$tied getITerms]
    if {[llength [$tied getBTerms]] == 0 && [llength $drivers] == 1} {
      set tie [[lindex $drivers 0] getInst]
      if {[string match TIELO* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
  }
  if {[llength [$source getBTerms]]} {
    error "scan_stitch.tcl: the last flop of chain $chain drives a port already"
  }

  # the port gets a buffer of its own, beside the last flop, as every other output has
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  lassign [[lindex $order end 2] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  puts "scan_stitch: chain $chain has [llength $order] flops"
}
