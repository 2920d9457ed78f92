source $::env(TOP_FLOW)/outline.tcl
set block [ord::get_db_block]
set ::clock_buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]

# A point inside a macro, with a micron of margin, moves to the nearer of its south and
# north edges, so that the buffer lands in the rows beside it.
proc clear_of_macros {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($::dbu) - 1}]
    set x1 [expr {[$box xMax] / double($::dbu) + 1}]
    set y0 [expr {[$box yMin] / double($::dbu) - 1}]
    set y1 [expr {[$box yMax] / double($::dbu) + 1}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set y [expr {$y - $y0 < $y1 - $y ? $y0 : $y1}]
    }
  }
  return [list $x $y]
}

proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $block $::clock_buffer_master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# clk sinks: tile clock pins, SRAM clock pins and the top's registers and clock gates.
# The SRAMs stay off until the register tree is built, and are then clocked from it by
# buffers of their own (cts_repair.tcl).
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tile_pins {}
set sram_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "mf_tile"} {
    lappend tile_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}
puts "clock_trunk: [llength $tile_pins] tile, [llength $sram_pins] SRAM and [llength $register_pins] register clock pins on clk"

# Trunk from the southwest corner up the west channel to the spine and east along it to
# the hub at the centre, with buffers evenly spaced at most 110 um apart. At SS a BUFx12f
# costs about 30 ps before its wire, so fewer and longer stages give less insertion.
lassign [pin_centre [lindex [$clock_port getBPins] 0]] port_x port_y
set trunk_x [expr {$::channel / 2}]
set spine_y [expr {($::spine_bottom + $::spine_top) / 2}]
set hub_x [expr {$::die_width / 2}]
set corners [list [list 2.0 $port_y] [list $trunk_x $port_y] [list $trunk_x $spine_y] [list $hub_x $spine_y]]
set total 0.0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set step [expr {$total / ceil($total / 110.0)}]
set points [list [lindex $corners 0]]
set next $step
set walked 0.0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  while {$next < $walked + $length - $step / 4} {
    set fraction [expr {($next - $walked) / $length}]
    lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    set next [expr {$next + $step}]
  }
  set walked [expr {$walked + $length}]
}

set net $clock_net
set index 0
foreach point $points {
  set net [clock_buffer clock_trunk_$index {*}$point $net]
  incr index
}
set hub $net
puts "clock_trunk: [llength $points] trunk buffers over [format %.1f $walked] um to the hub at [format {%.1f %.1f} $hub_x $spine_y]"

# the hub drives the register tap and the root of the tile branches side by side
set tap [clock_buffer clock_tap $hub_x $spine_y $hub]
set tiles [clock_buffer clock_tiles $hub_x $spine_y $hub]

# Tile branches: halfway buffer, column buffer on the spine's centre line, and a leaf
# buffer beside each tile's clock pin, so that every tile sits four buffers below the hub.
# The inner columns' shorter wires are evened out with the registers after the tree.
set tile_pins [lsort -real -index 1 [lmap iterm $tile_pins {list $iterm {*}[pin_centre $iterm]}]]
if {[llength $tile_pins] != 8} {
  utl::error FLW 931 "expected 8 tile clock pins on clk, found [llength $tile_pins]"
}
for {set column 0} {$column < 4} {incr column} {
  set pair [lrange $tile_pins [expr {2 * $column}] [expr {2 * $column + 1}]]
  set column_x [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
  set halfway [clock_buffer clock_column_${column}_a [expr {($hub_x + $column_x) / 2}] $spine_y $tiles]
  set spine [clock_buffer clock_column_${column}_b $column_x $spine_y $halfway]
  foreach entry $pair {
    lassign $entry iterm x y
    set leaf_y [expr {$y < $spine_y ? $y + 2.0 : $y - 2.0}]
    regexp {g_tile\\?\[(\d+)\\?\]} [[$iterm getInst] getName] -> tile
    set leaf [clock_buffer clock_tile_$tile $x $leaf_y $spine]
    $iterm connect $leaf
  }
}

# the register tree hangs from the tap
foreach iterm $register_pins {
  $iterm connect $tap
}

# The clock gates drive the trees below them, so they take the LVT gate, which has the same
# footprint and is faster into its tree and on its enable.
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
  }
}

# The tree builder builds only the nets listed, so the trunk and branches stay as placed.
# Gated nets get their own trees only if listed too, and lite_clk and tck get plain trees.
set clock_nets [list [$tap getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clock_nets [$gated getName]
    }
  }
}
foreach port {s_axil_aclk tck} {
  lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}
# The tree builder splits -clk_nets at spaces, so the names go in as one plain string.
set ::env(CTS_ARGS) [list -clk_nets [join $clock_nets] -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -repair_clock_nets]
puts "clock_trunk: tree builder on [llength $clock_nets] nets"
