# Scan chains by location. The flops of each clock are cut into bands along the edge that
# holds the scan ports, and each chain runs away from that edge and back through an even
# number of columns of its band, so it starts and ends beside its scan_in and scan_out pins.
set block [ord::get_db_block]
set chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 4}]
set columns [expr {[info exists ::env(SCAN_COLUMNS)] ? $::env(SCAN_COLUMNS) : 4}]
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set edge [expr {[info exists ::env(SCAN_EDGE)] ? $::env(SCAN_EDGE) : "north"}]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# axis along the edge, axis away from it, and the order that leaves the edge
lassign [dict get {
  north {0 1 -decreasing}
  south {0 1 -increasing}
  west {1 0 -increasing}
  east {1 0 -decreasing}
} $edge] along across away
set back [expr {$away eq "-increasing" ? "-decreasing" : "-increasing"}]

# SCAN_CLOCKS gives the chains of each clock (clk:3 lite_clk:1), so that no chain
# mixes clocks; without it every chain takes a share of all scan flops
set domains {}
set clock_of {}
set cell_of {}
if {[info exists ::env(SCAN_CLOCKS)] && $::env(SCAN_CLOCKS) ne ""} {
  foreach item $::env(SCAN_CLOCKS) {
    lassign [split $item :] clock count
    lappend domains $clock $count
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
      set name [[sta::sta_to_db_inst $cell] getName]
      dict set clock_of $name $clock
      dict set cell_of $name $cell
    }
  }
} else {
  lappend domains {} $chains
}
if {[tcl::mathop::+ {*}[dict values $domains]] != $chains} {
  error "scan_stitch.tcl: SCAN_CLOCKS gives [tcl::mathop::+ {*}[dict values $domains]] chains, not $chains"
}

# A synchronizer's first stage must not end a chain, because the scan output would then
# be a second reader of the crossing. Its D cone starts at a flop of a clock that no chain
# has, or at an input without a clock (an asynchronous reset).
proc first_stage {cell chain_clocks} {
  set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      set path [find_timing_paths -from $start -to $data -unconstrained]
      if {$path ne "" && [get_property $path startpoint_clock] in {"" NULL}} {
        return 1
      }
    } else {
      foreach clock [get_property $start clocks] {
        if {[get_name $clock] ni $chain_clocks} {
          return 1
        }
      }
    }
  }
  return 0
}

set chain 0
dict for {clock count} $domains {
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {$clock ne "" && (![dict exists $clock_of [$inst getName]] || [dict get $clock_of [$inst getName]] ne $clock)} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index $along $flops]
  set total [llength $flops]
  if {$total < $count * $columns} {
    error "scan_stitch.tcl: only $total scan flops [expr {$clock eq "" ? "" : "of $clock "}]for $count chains"
  }

  for {set band 0} {$band < $count} {incr band} {
    set group [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set size [llength $group]
      set strip [lrange $group [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
      if {$column % 2} {
        lappend order {*}[lsort -integer $back -index $across $strip]
      } else {
        lappend order {*}[lsort -integer $away -index $across $strip]
      }
    }

    # the nearest flop that is no first stage takes the end of the chain
    if {$clock ne ""} {
      set last [expr {[llength $order] - 1}]
      set end $last
      while {$end > 0 && [first_stage [dict get $cell_of [[lindex $order $end 2] getName]] [dict keys $domains]]} {
        incr end -1
      }
      if {$end != $last} {
        puts "scan_stitch: [[lindex $order $last 2] getName] is a synchronizer's first stage, [[lindex $order $end 2] getName] ends the chain"
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
      }
    }

    set port_index [expr {$first_port + $chain}]
    set port_net [[$block findBTerm "scan_in\[$port_index\]"] getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$port_index\]"]
      [$block findBTerm "scan_in\[$port_index\]"] connect $port_net
    }

    # The port buffers were placed before the chains existed, so scan_in gets its own
    # buffer beside the first flop, as scan_out does beside the last.
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$port_index"]
    lassign [[lindex $order 0 2] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set source [odb::dbNet_create $block "scan_in_net_$port_index"]
    [$buffer findITerm Y] connect $source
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
    set port [$block findBTerm "scan_out\[$port_index\]"]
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
      error "scan_stitch.tcl: the last flop of chain $port_index drives a port already"
    }

    # the port gets a buffer of its own, beside the last flop, as every other output has
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$port_index"]
    lassign [[lindex $order end 2] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set port_net [odb::dbNet_create $block "scan_out_net_$port_index"]
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
    puts "scan_stitch: chain $port_index [expr {$clock eq "" ? "" : "on $clock "}]has [llength $order] flops"
    incr chain
  }
}
