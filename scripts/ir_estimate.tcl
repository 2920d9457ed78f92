set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
file mkdir $out
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

read_db $::env(IR_ODB)

# the buffers that placement repair adds reach the supplies only in a later stage
global_connect

# typical corner at 0.70 V, the corner that sign-off takes for power and ir
set supply 0.70
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
  }
}
if {$level eq "top"} {
  foreach name {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$name.lib
  }
  read_liberty $::env(TILE_LIB)
}
read_sdc $::env(IR_SDC)

# a generated clock has no period until timing is updated, which leaves the
# power of its domain infinite, so the AXI4-Lite clock is declared at its own period
if {$level eq "top"} {
  create_clock -name lite_clk -period 1886 [get_ports s_axil_aclk]
}

# wires from placement
# the platform gives M8 and M9 no resistance, and sign-off takes M7's 0.40 ohm a
# square for them, so they take the same here
source $::env(PLATFORM_DIR)/setRC.tcl
set tech [ord::get_db_tech]
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}
estimate_parasitics -placement

# power virus
# every match bit and run value toggles each cycle, so every net that is not a
# clock is given one transition a cycle
set_power_activity -global -activity 1.0 -duty 0.5
report_power > $out/$level.power.rpt

# power per instance
# with IR_POWER (the instance table of sign-off's power check) every listed cell
# takes the power of the workload, and the virus figure above stands only for
# cells that the table lacks
set block [ord::get_db_block]
set listed {}
if {[info exists ::env(IR_POWER)] && $::env(IR_POWER) ne ""} {
  set table [open $::env(IR_POWER) r]
  gets $table
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    dict set listed [lindex $fields 0] [lindex $fields end]
  }
  close $table
}
set matched 0
set unlisted 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $listed $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $listed $name]
    incr matched
  } elseif {[[$inst getMaster] getType] in {CORE BLOCK}} {
    incr unlisted
  }
}
if {[dict size $listed] > 0} {
  puts "power table: $matched instances set, $unlisted placed cells without a row"
}

# macros at the top
# a tile counts with TILE_MW (the power of the tile's own sign-off run, or of its
# estimate) and every SRAM with its power plus the adder of sign-off's
# power.macro_mw for its traffic
if {$level eq "top"} {
  set adders [dict create fakeram7_64x256 6.0 fakeram_256x64 3.0 fakeram7_256x32 3.0]
  set tile_mw $::env(TILE_MW)
  set liberty {}
  foreach cell [get_cells -hierarchical *] {
    if {[dict exists $adders [get_property $cell ref_name]]} {
      dict set liberty [string map {\\ {}} [get_full_name $cell]] \
        [expr {[lindex [sta::instance_power $cell [sta::cmd_scene]] 3] * 1e3}]
    }
  }
  set tile_count 0
  set sram_total 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "mf_tile"} {
      psm::set_inst_power $inst [sta::cmd_scene] [expr {$tile_mw * 1e-3}]
      incr tile_count
    } elseif {[dict exists $adders $master]} {
      if {[dict exists $listed $name]} {
        set base_mw [expr {[dict get $listed $name] * 1e3}]
      } else {
        set base_mw [dict get $liberty $name]
      }
      set adder [dict get $adders $master]
      set sram_mw [expr {$base_mw + $adder}]
      psm::set_inst_power $inst [sta::cmd_scene] [expr {$sram_mw * 1e-3}]
      set sram_total [expr {$sram_total + $sram_mw}]
      puts [format "sram %s %s %.3f + %.1f mW" $name $master $base_mw $adder]
    }
  }
  puts [format "tiles %d at %.2f mW, srams %.2f mW in all" $tile_count $tile_mw $sram_total]
}

# macro outlines for the maps
set dbu [$block getDbUnitsPerMicron]
set boxes [open $out/$level.macros.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $boxes [format "%s %.3f %.3f %.3f %.3f" [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $boxes

# bump feed points
# analyze_power_grid with -vsrc read 4.8% on the routed top of top-route-1, where
# sign-off read 2.7%, so the points are given as pins instead. The net's own pins
# become plain wires, and every point of flow/enschede_mf/bumps.toml becomes a
# square pin on the M9 strap under it, after a check that it lies on a strap of
# its own net.
if {$level eq "top"} {
  set toml [open $::env(BUMPS) r]
  set net ""
  foreach line [split [read $toml] "\n"] {
    if {[regexp {^sources\.(\w+)} $line -> net]} {
      set points($net) {}
    } elseif {[regexp {\["(\w+)", *([-0-9.]+), *([-0-9.]+)\]} $line -> layer x y]} {
      lappend points($net) [list $layer $x $y]
    }
  }
  close $toml
  set tech [ord::get_db_tech]
  foreach net {VDD VSS} {
    set supply_net [$block findNet $net]
    set straps {}
    foreach swire [$supply_net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    set wire [odb::dbSWire_create $supply_net ROUTED]
    foreach port [$supply_net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$supply_net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $supply_net ${net}_bumps]
    }
    set pin [odb::dbBPin_create $port]

    set half [expr {round(0.24 * $dbu)}]
    set missed 0
    foreach point $points($net) {
      lassign $point layer x y
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set hit ""
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set hit $strap
          break
        }
      }
      if {$hit eq "" || $layer ne "M9"} {
        incr missed
        continue
      }
      lassign $hit x0 y0 x1 y1
      odb::dbBox_create $pin [$tech findLayer M9] $x0 [expr {max($y0, $py - $half)}] \
        $x1 [expr {min($y1, $py + $half)}]
    }
    $pin setPlacementStatus FIRM
    puts "$net: [llength $points($net)] feed points, $missed off the M9 straps"
    if {$missed > 0} {
      utl::error FLW 921 "$net has feed points that miss its M9 straps"
    }
  }
}

# static drop per rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net \
    -voltage_file $out/$level.$net.voltage.csv \
    -error_file $out/$level.$net.error.txt
}
