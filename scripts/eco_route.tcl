source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set touched {}

proc eco_touch {net} {
  if {$net ne "NULL" && $net ni $::touched} {
    lappend ::touched $net
  }
}

proc eco_tie_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIEHI* $master]} {
    return 1
  }
  if {[string match TIELO* $master]} {
    return 0
  }
  return ""
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_route.tcl: [$inst getName] has no signal output"
}

proc eco_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The database keeps the netlist's escapes (g_tile\[7\].u_tile). Edit files name objects
# without them, with * as the only wildcard.
proc eco_plain {name} {
  return [string map {\\ {}} $name]
}

proc eco_match {pattern name} {
  return [string match [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern] [eco_plain $name]]
}

proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc eco_inst {name} {
  set name [eco_plain $name]
  foreach inst [$::block getInsts] {
    if {[eco_plain [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "eco_route.tcl: no instance $name"
}

proc eco_iterm {name} {
  set split [string last / $name]
  set iterm [[eco_inst [string range $name 0 [expr {$split - 1}]]] findITerm [eco_plain [string range $name [expr {$split + 1}] end]]]
  if {$iterm eq "NULL"} {
    error "eco_route.tcl: no pin $name"
  }
  return $iterm
}

# Spares, revision pairs and their tie nets are dont_touch, which odb enforces on every
# connection, so the flags are lifted for the move and set again after it.
proc eco_move {iterm net} {
  set objects [list [$iterm getInst]]
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL"} {
      lappend objects $other
    }
  }
  set flags [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $objects flag $flags {
    $object setDoNotTouch $flag
  }
}

# An output that drives nothing is freed, so that a spare or the other cell of a pair can
# take a net. A net with loads there means that the edit file names the wrong cell.
proc eco_free_output {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  if {[eco_loads $net] > 0} {
    error "eco_route.tcl: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives [$net getName]"
  }
  eco_move $iterm NULL
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    eco_touch $net
  }
}

# The pair of a revision bit, from the pair's names or from the bit's net. The pair is a
# TIEHIx1 and a TIELOx1 side by side, and the bit's net is on the one that gives its value.
proc eco_pair {target} {
  set ties {}
  foreach inst [$::block getInsts] {
    if {[eco_tie_kind $inst] ne "" && [eco_match $target [$inst getName]]} {
      lappend ties $inst
    }
  }
  if {[llength $ties] == 0} {
    set nets {}
    foreach net [$::block getNets] {
      if {[eco_match $target [$net getName]]} {
        lappend nets $net
      }
    }
    if {[llength $nets] != 1} {
      error "eco_route.tcl: $target matches [llength $nets] nets and no tie cell"
    }
    set driver ""
    foreach iterm [[lindex $nets 0] getITerms] {
      if {[$iterm isOutputSignal] && [eco_tie_kind [$iterm getInst]] ne ""} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "eco_route.tcl: no tie cell drives [[lindex $nets 0] getName]"
    }
    set parent [string range [$driver getName] 0 [string last / [$driver getName]]]
    set partner ""
    foreach inst [$::block getInsts] {
      set kind [eco_tie_kind $inst]
      if {$kind eq "" || $kind == [eco_tie_kind $driver]} continue
      if {[string range [$inst getName] 0 [string last / [$inst getName]]] ne $parent} continue
      if {$partner eq "" || [eco_distance $inst $driver] < [eco_distance $partner $driver]} {
        set partner $inst
      }
    }
    if {$partner eq ""} {
      error "eco_route.tcl: [$driver getName] has no opposite tie cell under $parent"
    }
    set ties [list $driver $partner]
  }
  if {[llength $ties] != 2 || [eco_tie_kind [lindex $ties 0]] == [eco_tie_kind [lindex $ties 1]]} {
    error "eco_route.tcl: $target gives [join [lmap inst $ties {$inst getName}] {, }], not one TIEHI and one TIELO"
  }
  return $ties
}

# tie TARGET VALUE: the bit's net moves to the cell of the pair that gives VALUE
proc eco_edit_tie {target value} {
  set pair [eco_pair $target]
  set from ""
  foreach inst $pair {
    set net [[eco_output $inst] getNet]
    if {$net ne "NULL" && [eco_loads $net] > 0} {
      if {$from ne ""} {
        error "eco_route.tcl: both cells of $target drive loads"
      }
      set from $inst
    }
  }
  if {$from eq ""} {
    error "eco_route.tcl: neither cell of $target drives a load"
  }
  set to [lindex $pair [expr {[lindex $pair 0] eq $from}]]
  if {[eco_tie_kind $to] != $value} {
    error "eco_route.tcl: $target already gives $value"
  }
  set net [[eco_output $from] getNet]
  eco_free_output [eco_output $to]
  eco_move [eco_output $from] NULL
  eco_move [eco_output $to] $net
  eco_touch $net
  puts "eco: [$net getName] from [$from getName] to [$to getName], now $value"
}

# load PIN TIE: one load moves to another tie cell of the same value
proc eco_edit_load {pin tie} {
  set iterm [eco_iterm $pin]
  set old [$iterm getNet]
  set driver ""
  foreach other [$old getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  set to [eco_inst $tie]
  if {$driver eq "" || [eco_tie_kind $driver] eq "" || [eco_tie_kind $driver] != [eco_tie_kind $to]} {
    error "eco_route.tcl: $pin is not tied to the value of $tie"
  }
  set net [[eco_output $to] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco_[regsub -all {[^A-Za-z0-9_]} [eco_plain $tie] _]]
    eco_move [eco_output $to] $net
  }
  eco_move $iterm $net
  eco_touch $old
  eco_touch $net
  puts "eco: $pin from [$driver getName] to $tie"
}

# spare MASTER PIN: the nearest free spare of MASTER is put in front of PIN. PIN "hold"
# takes the tile input with the least hold slack from ECO_HOLD_PINS.
proc eco_edit_spare {master pin} {
  if {$pin eq "hold"} {
    set pin [eco_hold_pin]
  }
  set iterm [eco_iterm $pin]
  set net [$iterm getNet]
  set spare ""
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match ${master}_* [[$inst getMaster] getName]]} continue
    set out [[eco_output $inst] getNet]
    if {$out ne "NULL" && [eco_loads $out] > 0} continue
    if {$spare eq "" || [eco_distance $inst [$iterm getInst]] < [eco_distance $spare [$iterm getInst]]} {
      set spare $inst
    }
  }
  if {$spare eq ""} {
    error "eco_route.tcl: no free spare_* of $master"
  }
  set inputs {}
  foreach input [$spare getITerms] {
    if {[$input isInputSignal]} {
      lappend inputs $input
    }
  }
  if {[llength $inputs] != 1} {
    error "eco_route.tcl: [$spare getName] has [llength $inputs] inputs"
  }
  set input [lindex $inputs 0]
  eco_touch [$input getNet]
  eco_free_output [eco_output $spare]
  eco_move $input $net
  set fed [odb::dbNet_create $::block eco_[$spare getName]]
  eco_move [eco_output $spare] $fed
  eco_move $iterm $fed
  eco_touch $net
  eco_touch $fed
  puts "eco: [$spare getName] in front of $pin"
}

proc eco_hold_pin {} {
  set worst ""
  foreach file $::env(ECO_HOLD_PINS) {
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
        error "eco_route.tcl: unparsed line in $file: $line"
      }
      if {$worst eq "" || [lindex $line 2] < [lindex $worst 2]} {
        set worst $line
      }
    }
    close $stream
  }
  if {$worst eq ""} {
    error "eco_route.tcl: no tile input in $::env(ECO_HOLD_PINS)"
  }
  puts [format "eco: least hold slack at a tile input, %s in %s, %.2f ps" [lindex $worst 1] [lindex $worst 0] [lindex $worst 2]]
  return [lindex $worst 1]
}

# routing as in the flow
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Every edit only moves pins from net to net, so that each cell keeps its master and its
# place, and the change stays in metal and vias.
set stream [open $::env(ECO_EDITS)]
set count 0
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set arguments [lassign [regexp -all -inline {\S+} $line] kind]
  if {[info procs eco_edit_$kind] eq "" || [llength $arguments] != 2} {
    error "eco_route.tcl: unparsed edit: $line"
  }
  eco_edit_$kind {*}$arguments
  incr count
}
close $stream
if {$count == 0} {
  error "eco_route.tcl: $::env(ECO_EDITS) holds no edit"
}

# touched nets, rerouted from new guides
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $count edits, [llength $touched] nets routed again: [join [lmap net $touched {$net getName}] {, }]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# untouched nets are made special for the route, since the router otherwise works on every
# net, about an hour at the top. It neither sees nor keeps a special net's wire, so each wire
# is detached and attached again after the route, and the nets within 10 um of a touched
# net's guides, well past a routing window, lend it a copy as special wire.
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set boxes {}
foreach net $touched {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set west [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set south [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set east [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set north [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]

proc eco_near {net} {
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    return 1
  }
  foreach guide $guides {
    set box [$guide getBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$x2 < $::west || $x1 > $::east || $y2 < $::south || $y1 > $::north} continue
    foreach near $::boxes {
      if {$x2 >= [lindex $near 0] && $x1 <= [lindex $near 2] && $y2 >= [lindex $near 1] && $y1 <= [lindex $near 3]} {
        return 1
      }
    }
  }
  return 0
}

# the path iterator leaves out patches (RECT in DEF), and the decoder returns their offsets
# by reference only, so they are read from the raw wire data (opcode 14)
proc eco_copy_wire {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }

  set patches {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend patches [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
    }
  }
  if {[llength $patches] == 0} {
    return $swire
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set index 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign [lindex $patches $index] dx1 dy1 dx2 dy2
      odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
        [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
      incr index
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    }
  }
  if {$index != [llength $patches]} {
    error "eco_route.tcl: [$net getName] has [llength $patches] patches, $index decoded"
  }
  return $swire
}

# nets near the touched ones
foreach net [$block getNets] {
  if {![$net isSpecial] && $net ni $touched && [$net getWire] ne "NULL" && [eco_near $net]} {
    set near($net) 1
  }
}

# guides of the touched nets only
foreach net [$block getNets] {
  if {$net ni $touched && [llength [$net getGuides]]} {
    $net clearGuides
  }
}

# the router's pin access crashes writing its access points back while signal nets are
# special, so the route takes those kept in the database, which macro pins do without. A cell
# pin with none would stop it with DRT-0218, so every net is then routed as before.
foreach access_point [$block getAccessPoints] {
  set accessed([$access_point getMPin]) 1
}
set unreached {}
foreach net $touched {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      if {![info exists accessed($mpin)]} {
        lappend unreached [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}

set frozen {}
set copies {}
set arguments {}
if {[llength $unreached]} {
  puts "eco: no access point for [join $unreached {, }], so every net is routed"
} else {
  foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $touched} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      if {[info exists near($net)]} {
        lappend copies [eco_copy_wire $net $wire]
      }
      $wire detach
    }
    $net setSpecial
    lappend frozen $net $wire
  }
  puts "eco: [expr {[llength $frozen] / 2}] nets keep their wires, [llength $copies] of them near the touched nets"
  lappend arguments -no_pin_access
}

append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$arguments

# wires back
foreach swire $copies {
  odb::dbSWire_destroy $swire
}
foreach {net wire} $frozen {
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    error "eco_route.tcl: the router wrote a wire on [$net getName]"
  }
  if {$wire ne "NULL"} {
    $wire attach $net
  }
}
if {[file size $::env(REPORTS_DIR)/6_0_eco_drc.rpt] > 0} {
  error "eco_route.tcl: detailed routing left violations in 6_0_eco_drc.rpt"
}
if {![design_is_routed]} {
  error "eco_route.tcl: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# fill as in the flow, then the supplies of every cell
if {$::env(USE_FILL)} {
  density_fill -rules $::env(FILL_CONFIG)
}
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
