# Hold of the routed database, mended by threshold-voltage swaps, sourced by route_eco.tcl
# after its setup swaps. Hold is read in a process of its own for each sign-off mode
# (HOLD_ECO_SDCS), with the fast corner alone (hold_eco_check.tcl): in the flow's session,
# with both corners loaded, the AXI4-Lite clock, generated from the core clock, took the
# slow corner's latency at the fast one too, and the routed top of run release-1.2b passed
# the flow's hold while sign-off read -8.9 ps at FF.
#
# Each cell on the data path of an endpoint under HOLD_ECO_MARGIN, the capturing register
# left out, tries the next slower threshold voltage (SLVT to LVT, LVT to RVT). A swap is
# kept only where the worst setup through the cell, read in the flow's session with both
# corners, stays at least the setup margin (or where it was before), and the worst setup
# of the design does not fall. Then the check runs again, up to HOLD_ECO_ROUNDS times. An
# endpoint that no swap mends stays in the report, and sign-off judges it.
set hold_margin $::env(HOLD_ECO_MARGIN)
set hold_rounds [expr {[info exists ::env(HOLD_ECO_ROUNDS)] ? $::env(HOLD_ECO_ROUNDS) : 3}]
set ::hold_eco_check_script [file join [file dirname [info script]] hold_eco_check.tcl]
set ::hold_eco_root [file dirname [file dirname [file normalize [info script]]]]
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

# Runs the one-corner check of every mode side by side and returns a dict from endpoint
# to {slack insts}, the worst of the modes. A check that fails or writes no file stops
# the stage.
proc hold_eco_read {round} {
  set jobs {}
  set outs {}
  foreach sdc $::env(HOLD_ECO_SDCS) {
    set mode [file rootname [file tail $sdc]]
    set out $::env(RESULTS_DIR)/hold_eco_${round}_$mode.txt
    set log $::env(LOG_DIR)/hold_eco_${round}_$mode.log
    file delete -force $out
    # from the repository's root, as sign-off reads the modes: the shift and mbist SDCs
    # source the func SDC by a path relative to it
    lappend jobs "cd '$::hold_eco_root' && HOLD_ECO_SDC='$sdc' HOLD_ECO_OUT='$out' openroad -no_init -exit '$::hold_eco_check_script' > '$log' 2>&1 || { echo '$log' failed; tail -20 '$log'; exit 1; }"
    lappend outs $out $log
  }
  # the modes run together; `wait` alone would lose their exit codes
  set script ""
  set index 0
  foreach job $jobs {
    append script "( $job ) & p$index=\$!\n"
    incr index
  }
  append script "status=0\n"
  for {set i 0} {$i < $index} {incr i} {
    append script "wait \$p$i || status=1\n"
  }
  append script "exit \$status\n"
  exec sh -c $script >@ stdout 2>@ stderr
  set found {}
  foreach {out log} $outs {
    if {![file exists $out]} {
      error "hold_eco.tcl: $out was not written, see $log"
    }
    set fh [open $log]
    set text [read $fh]
    close $fh
    if {![regexp {worst hold (-?[0-9.]+) ps} $text -> worst]} {
      error "hold_eco.tcl: no worst hold in $log"
    }
    puts "hold_eco: round $round, [file tail $log]: worst hold $worst ps"
    set fh [open $out]
    while {[gets $fh line] >= 0} {
      if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]} {
        error "hold_eco.tcl: unparsed line in $out: $line"
      }
      lassign $line endpoint slack insts
      if {![dict exists $found $endpoint] || [lindex [dict get $found $endpoint] 0] > $slack} {
        dict set found $endpoint [list $slack $insts]
      }
    }
    close $fh
  }
  return $found
}

# worst setup through the cell's outputs, in ps, over both corners
proc hold_eco_setup_through {inst} {
  set worst 1e6
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $pin direction] ne "output"} continue
    set paths [find_timing_paths -path_delay max -through $pin]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

set hold_report [open $::env(REPORTS_DIR)/hold_eco.rpt w]
set hold_kept 0
set hold_tried 0
for {set round 0} {$round < $hold_rounds} {incr round} {
  write_db $::env(HOLD_ECO_ODB)
  set found [hold_eco_read $round]
  puts "hold_eco: round $round, [dict size $found] endpoints under $hold_margin ps"
  puts $hold_report "round $round: [dict size $found] endpoints under $hold_margin ps"
  if {[dict size $found] == 0} break
  set changed 0
  set done {}
  dict for {endpoint entry} $found {
    lassign $entry slack insts
    puts $hold_report [format "  %s %.2f ps" $endpoint $slack]
    # the capturing register is the last instance of the path
    foreach name [lrange $insts 0 end-1] {
      if {$name in $done} continue
      lappend done $name
      set sta_inst [sta::find_instance $name]
      if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        error "hold_eco.tcl: no instance $name in the database"
      }
      set inst [sta::sta_to_db_inst $sta_inst]
      set from [$inst getMaster]
      set master_name [$from getName]
      set master [route_eco_swap_master $master_name $slower]
      if {$master eq "NULL"} continue
      set through [hold_eco_setup_through $inst]
      incr hold_tried
      $inst swapMaster $master
      set through_after [hold_eco_setup_through $inst]
      lassign [route_eco_slack] setup_after hold_after
      if {$through_after >= min($through, $margin) && $setup_after >= min($setup, $margin) - 0.01} {
        puts $hold_report [format "    %s %s -> %s, setup through it %.2f -> %.2f ps" \
          $name $master_name [$master getName] $through $through_after]
        set setup $setup_after
        incr hold_kept
        incr changed
      } else {
        $inst swapMaster $from
      }
    }
  }
  if {$changed == 0} break
}
if {$round == $hold_rounds} {
  write_db $::env(HOLD_ECO_ODB)
  set found [hold_eco_read $round]
  puts $hold_report "after the last round: [dict size $found] endpoints under $hold_margin ps"
  dict for {endpoint entry} $found {
    puts $hold_report [format "  %s %.2f ps" $endpoint [lindex $entry 0]]
  }
}
close $hold_report
puts "hold_eco: $hold_tried swaps tried, $hold_kept kept, [dict size $found] endpoints left under $hold_margin ps"
