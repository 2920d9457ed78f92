source $::env(TOP_FLOW)/tile_latency.tcl
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

# Long leaves
# The trees below the clock gates are sparse, and the tree builder gave one leaf of the
# record staging tree sinks 90 um from its buffer (90 ps of clock slew at TT in run
# top-route-1). Sinks farther than leaf_reach from their buffer move to copies of it,
# placed at their centres and fed from the same net, so that they keep the leaf's depth.
# Only register sinks move: the trunk and the tile branches are long on purpose. A clock
# gate moves too where it lies beyond gate_reach: in runs top-trial-1.2e and
# top-trial-1.2g the tree builder hung the record staging gate 153 um from its leaf
# buffer, the staging branch read 150 ps in that buffer and the gate at SS, and every
# other branch was padded towards it (insertion up to 626.4 ps at SS after the tree).
# Every other gate lay within 2 um of its driver there. Moving all gates beyond 30 um
# (run top-trial-1.2f) left the merges' branches up to 64 ps past their targets.
set leaf_reach 30.0
set gate_reach 100.0
set dbu [$block getDbUnitsPerMicron]
set split_leaves 0
proc distance {a b} {
  lassign [[$a getInst] getLocation] ax ay
  lassign [[$b getInst] getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
# The feed of a copy is the net that feeds the leaf buffer, and its driver can lie as far
# from the copy as the far sinks lie from the leaf buffer: in run release-1.2c a clock gate
# copy hung 213.7 um from its feed's driver and read 372.3 ps of slew at SS at its input,
# against the kit's 320 ps. A feed longer than feed_reach gets repeaters of its driver's
# master, evenly along the way to the copy, so that no stretch is longer than feed_reach.
# Copies 74.5, 84.9 and 149.7 um from their feeds passed there. The long feed also made
# its branch late at FF against the balance at SS: flat timing of release-1.2c missed hold
# by 4.0 ps from tile 3 into g_merge[3], whose edge gate it clocks, with 145.2 ps in the
# copy and its wire at FF. With a reach of 90 um, a trial put 5 repeaters into the tree
# and the hold repair after the tree ended 1.4 ps short on a scan hop; so only feeds
# beyond the longest that passed get repeaters.
set ::feed_reach 150.0
set ::feed_repeaters 0
proc feed_towards {feed x y name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [[$feed getFirstOutput] getInst]
  lassign [$driver getLocation] from_x from_y
  set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set stretches [expr {int(ceil($length / ($::feed_reach * $dbu)))}]
  for {set step 1} {$step < $stretches} {incr step} {
    set repeater [odb::dbInst_create $block [$driver getMaster] ${name}_feed_$step]
    $repeater setLocation \
      [expr {$from_x + round(($x - $from_x) * $step / double($stretches))}] \
      [expr {$from_y + round(($y - $from_y) * $step / double($stretches))}]
    $repeater setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_feed_${step}_net]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $output
    set feed $output
    incr ::feed_repeaters
  }
  return $feed
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set feed [[[$driver getInst] findITerm A] getNet]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink_master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(S?DFF|SDF|DLL|DHL)} $sink_master]} {
      set reach $leaf_reach
    } elseif {[string match ICG* $sink_master]} {
      set reach $gate_reach
    } else {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $dbu} {
      lappend far $iterm
    }
  }
  if {![llength $far] || $feed eq "NULL"} continue
  # The far sinks can lie on both sides of the buffer (one copy at their common centre
  # left a sink 92 um away in run top-route-2), so they are taken in clusters: the sink
  # farthest from the buffer and every far sink within leaf_reach of it, until none is left.
  set far [lmap pair [lsort -integer -decreasing -index 0 [lmap iterm $far {list [distance $iterm $driver] $iterm}]] {
    lindex $pair 1
  }]
  while {[llength $far]} {
    set seed [lindex $far 0]
    set cluster {}
    set rest {}
    foreach iterm $far {
      if {[distance $iterm $seed] <= $leaf_reach * $dbu} {
        lappend cluster $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set centre_x [expr {round([tcl::mathop::+ {*}[lmap iterm $cluster {lindex [[$iterm getInst] getLocation] 0}]] / double([llength $cluster]))}]
    set centre_y [expr {round([tcl::mathop::+ {*}[lmap iterm $cluster {lindex [[$iterm getInst] getLocation] 1}]] / double([llength $cluster]))}]
    set name clock_split_[incr split_leaves]
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [feed_towards $feed $centre_x $centre_y $name]
    [$buffer findITerm Y] connect $output
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $output
    }
  }
}
puts "cts_repair: $split_leaves clock leaves split beyond $leaf_reach um, $::feed_repeaters feed repeaters beyond $::feed_reach um"

# Balance
# Each tile's registers are clocked at its clock pin plus the latency in its view, the
# top's registers at their own clock pins. The tree builder balances neither the
# gated trees against the free one nor the tiles against either, and the free tree spreads
# over 70 ps, so delay buffers are added where each branch and each leaf starts until
# every leaf's mean arrival at SS meets the latest leaf's. A branch starts at a clock gate's
# clock pin or at the input of a buffer that the register tap or the tile root drives, a
# leaf at the input of the buffer or gate that drives the sinks.
set tile_latency(slow) [tile_clock_latency $::env(TILE_LIB_SLOW)]
set tile_latency(fast) [tile_clock_latency $::env(TILE_LIB_FAST)]
set ::clock_hub [[$block findInst clock_tap] findITerm A]
set_propagated_clock [all_clocks]

proc branch_root {iterm} {
  set hub_net [$::clock_hub getNet]
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $net eq $hub_net || [[$driver getInst] getName] in {clock_tap clock_tiles}} {
      return $iterm
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver getInst] findITerm CLK]
    }
    if {![string match BUF* $master]} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

proc leaf_root {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return $iterm
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  return $iterm
}

# {branch {leaf {arrivals}}} at one corner, and the mean of lite_clk's registers
proc clock_leaves {corner} {
  upvar tile_latency tile_latency
  estimate_parasitics -placement
  set branches {}
  set lite {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set time [expr {[dict get $corners $corner] * 1e12}]
      if {$clock eq "lite_clk"} {
        lappend lite $time
        continue
      }
      if {$clock ne "clk"} continue
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "mf_tile"} {
        set time [expr {$time + $tile_latency($corner)}]
      }
      set sink [sta::sta_to_db_pin $pin]
      dict update branches [branch_root $sink] leaves {
        dict lappend leaves [leaf_root $sink] $time
      }
    }
  }
  return [list $branches [expr {[llength $lite] ? [tcl::mathop::+ {*}$lite] / [llength $lite] : 0.0}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Delay buffers are made in the database, since insert_buffer crashes on these nets. A
# branch takes the whole number of buffers nearest to its lag, and the delay of one buffer
# is learnt from each round, starting from 30 ps.
set ::delay_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set ::delay_buffers 0
set stage 30.0
proc delay_ahead_of {loads count} {
  set block [ord::get_db_block]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    set net [[lindex $loads 0] getNet]
    set name clock_delay_[incr ::delay_buffers]
    set inst [odb::dbInst_create $block $::delay_buffer_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set loads [list [$inst findITerm A]]
  }
}

proc remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc leaf_means {branches} {
  set means {}
  dict for {branch leaves} $branches {
    dict for {leaf times} $leaves {
      dict set means $leaf [mean $times]
    }
  }
  return $means
}

# Useful skew
# The tile exit and lead outputs reach the merge group registers through sixteen logic
# levels, which missed setup by up to 49.1 ps at SS in run top-route-2 (g_tile[6] into
# g_merge[5]), while the merge's own second stage held 9 to 61 ps and the paths out of its
# result registers at least 142 ps (16.5 ps for g_merge[0], into the record FIFO SRAM).
# So each merge but the first is clocked later as a whole, at both of its clock gates: the
# tile-to-group stage gains the delay, its second stage keeps its slack and the paths out
# of it give the delay up. A branch whose clock gate instance matches a pattern is padded
# to the latest leaf plus its delay (ps). The delays are bounded by the skew of 100 ps over
# tiles and top, since the tiles at the ends of the spine are clocked about 30 ps before
# the latest leaf (70 ps on g_merge[5] gave 111.5 ps at SS on the placed top).
#
# g_merge[0] keeps its result registers on time, since they had 11 ps into the record FIFO
# SRAM in run release-1.0, and only its edge gate, which clocks the group registers, is
# clocked later. Its second stage had 27 ps there.
set ::useful_skew [list \
  {u_result/g_merge\[5\].u_merge/*} 50.0 \
  {u_result/g_merge\[[1-6]\].u_merge/*} 35.0 \
  {u_result/g_merge\[0\].u_merge/u_edge_gate/*} 15.0]
proc branch_lateness {branch} {
  # the database keeps the brackets of instance names escaped
  set name [string map {\\ {}} [[$branch getInst] getName]]
  foreach {pattern delay} $::useful_skew {
    if {[string match $pattern $name]} {
      return $delay
    }
  }
  return 0.0
}

# The latest leaf sets the target once, so that padding does not chase its own load. Each
# branch is first padded until its latest leaf meets it, then each leaf on its own.
lassign [clock_leaves slow] branches lite
set latest [tcl::mathfunc::max {*}[dict values [leaf_means $branches]]]
set padded 0
dict for {branch leaves} $branches {
  set delay [branch_lateness $branch]
  if {$delay > 0} {
    puts [format "cts_repair: %s clocked %.1f ps late" [[$branch getInst] getName] $delay]
  }
  set count [expr {int(($latest + $delay - [tcl::mathfunc::max {*}[lmap {leaf times} $leaves {mean $times}]]) / $stage)}]
  if {$count > 0} {
    delay_ahead_of [list $branch] $count
    incr padded
  }
}
puts [format "cts_repair: %d branches padded towards %.1f ps" $padded $latest]

# A delay buffer ahead of a branch costs more than the first estimate where a long wire
# feeds it: in run release-1.0 one ahead of tile column 1 added 74 ps and left both of its
# tiles 25 ps after the others. A branch whose earliest leaf now lies past its target
# loses that buffer again, and its leaves are padded one by one below.
lassign [clock_leaves slow] branches lite
set removed 0
dict for {branch leaves} $branches {
  set inst [$branch getInst]
  if {![string match clock_delay_* [$inst getName]]} {
    set driver [[$branch getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
  }
  if {![string match clock_delay_* [$inst getName]]} continue
  set earliest [tcl::mathfunc::min {*}[lmap {leaf times} $leaves {mean $times}]]
  if {$earliest > $latest + [branch_lateness $branch] + 2.0} {
    remove_delay_buffer $inst
    incr removed
  }
}
if {$removed} {
  puts "cts_repair: $removed branch delay buffers removed again"
  lassign [clock_leaves slow] branches lite
}
set before [leaf_means $branches]
# each leaf's target, from its branch
proc leaf_targets {branches latest} {
  set targets {}
  dict for {branch leaves} $branches {
    set delay [branch_lateness $branch]
    foreach leaf [dict keys $leaves] {
      dict set targets $leaf [expr {$latest + $delay}]
    }
  }
  return $targets
}
set targets [leaf_targets $branches $latest]
for {set round 0} {$round < 6} {incr round} {
  set added {}
  dict for {leaf time} $before {
    set target [expr {[dict exists $targets $leaf] ? [dict get $targets $leaf] : $latest}]
    set count [expr {round(($target - $time) / $stage)}]
    if {$count > 0} {
      delay_ahead_of [list $leaf] $count
      dict set added $leaf $count
    }
  }
  puts [format "cts_repair: round %d, %d leaves, %d padded at %.1f ps a buffer" \
    $round [dict size $before] [dict size $added] $stage]
  if {![dict size $added]} break

  # the delay of one buffer, from the leaves just padded
  lassign [clock_leaves slow] branches lite
  set after [leaf_means $branches]
  set gained 0.0
  set buffers 0
  dict for {leaf count} $added {
    if {[dict exists $after $leaf]} {
      set gained [expr {$gained + [dict get $after $leaf] - [dict get $before $leaf]}]
      incr buffers $count
    }
  }
  if {$buffers} {
    set stage [expr {max(10.0, $gained / $buffers)}]
  }
  set before $after
}

# Trim
# A delay buffer is a step of 30 to 45 ps at SS. A leaf still more than 3 ps off its target
# tries other sizes and threshold voltages for the delay buffers ahead of it and, on a tile,
# for its leaf buffer, one buffer at a time, and keeps the master nearest the target.
proc output_arrival {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  return [get_property [sta::find_pin "[$inst getName]/$output"] arrival_max_rise]
}
proc masters {sizes} {
  set found {}
  foreach size $sizes {
    foreach vt {R L} {
      lappend found [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$vt]
    }
  }
  return $found
}
set delay_masters [masters {2 3 4 4f 6f}]
set tile_leaf_masters [masters {6f 8 10 12 12f}]
set trimmed 0
set residual {}
dict for {leaf time} $before {
  set target [expr {[dict exists $targets $leaf] ? [dict get $targets $leaf] : $latest}]
  set error [expr {$time - $target}]
  set root [$leaf getInst]
  if {abs($error) <= 3.0 || ![string match {BUF*} [[$root getMaster] getName]] && ![string match ICG* [[$root getMaster] getName]]} {
    lappend residual $error
    continue
  }
  set chain {}
  if {[string match clock_tile_* [$root getName]]} {
    lappend chain [list $root $tile_leaf_masters]
  }
  set driver [[$leaf getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
    lappend chain [list [$driver getInst] $delay_masters]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set arrival [output_arrival $root]
  foreach entry $chain {
    lassign $entry inst candidates
    set best [list [$inst getMaster] $error]
    foreach master $candidates {
      $inst swapMaster $master
      set trial [expr {$error + [output_arrival $root] - $arrival}]
      if {abs($trial) < abs([lindex $best 1])} {
        set best [list $master $trial]
      }
    }
    $inst swapMaster [lindex $best 0]
    set error [lindex $best 1]
    set arrival [output_arrival $root]
  }
  if {[llength $chain]} {
    incr trimmed
  }
  lappend residual $error
}
set residual [lsort -real $residual]
puts [format "cts_repair: %d leaves trimmed, leaves now %.1f to %.1f ps from their targets" \
  $trimmed [lindex $residual 0] [lindex $residual end]]

# SRAMs on the register tree
# The SRAMs need about 50 ps of hold on every input, and the bank read into the far tiles
# is the tightest path, so each SRAM is clocked ahead of the registers (sram_clock_lead).
# Its clock pin (25 fF) gets a buffer of its own, fed from a net below clock_tap that
# passes no clock gate. The buffer and the wire to it add about 35 ps, and more where the
# net's driver lies far: in a trial with the feed repeaters above, the nearest net in the
# window of arrivals lay 96.9 um away, and two SRAMs were clocked at 456 ps, 52 ps ahead
# of the latest leaf where release-1.2c had them 100 to 110 ps ahead. So the nets are
# tried nearest first, and the first that clocks the SRAM from 40 ps before to 5 ps after
# its goal is kept; failing that, the one nearest 15 ps before the goal.
set sram_lead $::sram_clock_lead
set sram_buffer 35.0
set tree {}
set nets [list [$block findNet clock_tap_net]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  set arrival [get_property [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
  lappend tree [list $net $x $y $arrival]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      # the tree builder's dummy loads are buffers with a free output
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
}

# clock_trunk.tcl left the SRAMs' clock pins free
set dbu [$block getDbUnitsPerMicron]
set ::clock_buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set srams 0
set sram_goal [expr {$latest - $sram_lead}]
set sram_tries 6
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mf_tile" || [[$inst findITerm clk] getNet] ne "NULL"} continue
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates [lmap entry $tree {
    lassign $entry net net_x net_y arrival
    set offset [expr {$arrival + $sram_buffer - $sram_goal}]
    if {$offset < -60 || $offset > 20} continue
    list [expr {abs($net_x - $x) + abs($net_y - $y)}] $net $arrival
  }]
  if {![llength $candidates]} {
    utl::error FLW 932 "no net of the register tree near [expr {$sram_goal - $sram_buffer}] ps for [$inst getName]"
  }
  set buffer [odb::dbInst_create $block $::clock_buffer_master clock_sram_[incr srams]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_sram_${srams}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  set pin [sta::find_pin "[$inst getName]/clk"]
  set best {}
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$sram_tries - 1}]] {
    lassign $candidate distance net arrival
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set clocked [get_property $pin arrival_max_rise]
    if {$clocked >= $sram_goal - 40 && $clocked <= $sram_goal + 5} {
      set best [list 0 $candidate $clocked]
      break
    }
    set miss [expr {abs($clocked - ($sram_goal - 15))}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $candidate $clocked]
    }
  }
  lassign $best miss candidate clocked
  lassign $candidate distance net arrival
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  puts [format "cts_repair: %s/clk from %s at %.1f ps, %.1f um away, clocked at %.1f ps against %.1f ps" \
    [$inst getName] [$net getName] $arrival [expr {$distance / double($dbu)}] $clocked $sram_goal]
}
estimate_parasitics -placement

# lite_clk's tree is padded at its root to the latest branch of clk
set lite_net [[$block findBTerm s_axil_aclk] getNet]
for {set round 0} {$round < 10} {incr round} {
  set count [expr {round(($latest - $lite) / $stage)}]
  if {$count <= 0} break
  delay_ahead_of [lmap iterm [$lite_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] $count
  lassign [clock_leaves slow] branches lite
}
puts [format "cts_repair: lite_clk at %.1f ps against %.1f ps" $lite $latest]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Insertion and skew over every register of clk, the tiles' own from the first to the last
# by their view; the SRAMs, clocked early on purpose, apart
set tile_paths(slow) [tile_clock_paths $::env(TILE_LIB_SLOW)]
set tile_paths(fast) [tile_clock_paths $::env(TILE_LIB_FAST)]
proc clock_spread {corner} {
  upvar tile_paths tile_paths
  set times {}
  set srams {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      set time [expr {[dict get $corners $corner] * 1e12}]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {$cell eq "mf_tile"} {
        foreach path $tile_paths($corner) {
          lappend times [list [expr {$time + $path}] [get_full_name $pin]]
        }
      } elseif {[string match fakeram* $cell]} {
        lappend srams [format %.1f $time]
      } else {
        lappend times [list $time [get_full_name $pin]]
      }
    }
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] first first_pin
  lassign [lindex $times end] last last_pin
  puts [format "cts_repair: clk at %s, %d sinks, insertion %.1f ps (%s) to %.1f ps (%s), skew %.1f ps, SRAMs at %s ps" \
    $corner [llength $times] $first $first_pin $last $last_pin [expr {$last - $first}] [join $srams ", "]]
}

estimate_parasitics -placement
foreach corner {slow fast} {
  clock_spread $corner
}

source $::env(TOP_FLOW)/slvt.tcl
source [file join [file dirname [info script]] .. .. scripts tree_repair.tcl]

# Leftover hold
# The hold repair gives up on an endpoint where it may not add delay (RSZ-0064): on
# release-1.2c's placement with the feed repeaters above, it ended 38.1 ps short on one
# scan hop, g_merge[0]'s merge_distance[7] into u_window's chunk_q[210]/SI, an abutting
# pair clocked 68 ps apart at FF, with no hold buffer on the hop. An endpoint still short
# of the hold margin whose own setup slack exceeds twice the missing delay and 100 ps
# takes delay cells (HB4xp67, about 37 ps at FF) in front of its pin alone, as many as
# the miss needs, for at most four rounds.
set hold_cell [get_lib_cells */HB4xp67_ASAP7_75t_R]
unset_dont_use $hold_cell
set hold_mends 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  # the paths are read out first, since a later timing query frees them
  set ends [lmap path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
      -group_path_count 200 -endpoint_path_count 1] {
    list [get_property $path endpoint] [expr {$::env(HOLD_SLACK_MARGIN) - [get_property $path slack]}]
  }]
  set short {}
  foreach end $ends {
    lassign $end pin missing
    if {[get_property $pin slack_max] < max(100.0, 2 * $missing)} continue
    lappend short [list $pin $missing]
  }
  if {![llength $short]} break
  foreach entry $short {
    lassign $entry pin missing
    set net [get_nets -of_objects $pin]
    set count [expr {int(ceil($missing / 37.0))}]
    for {set cell 0} {$cell < $count} {incr cell} {
      incr hold_mends
      insert_buffer -buffer_cell [lindex $hold_cell 0] -net [get_full_name $net] -load_pins [list $pin] \
        -buffer_name hold_mend_$hold_mends -net_name hold_mend_${hold_mends}_net
      set net [get_nets -of_objects $pin]
    }
  }
  puts [format "cts_repair: leftover hold, round %d: %d endpoints, %d delay cells in all" \
    $round [llength $short] $hold_mends]
}
set_dont_use $hold_cell
if {$hold_mends} {
  detailed_placement
  estimate_parasitics -placement
}

# repaired tree and timing
foreach corner {slow fast} {
  clock_spread $corner
}
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay min -format full_clock_expanded
