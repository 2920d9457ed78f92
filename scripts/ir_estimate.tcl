set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
file mkdir $out
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

read_db $::env(IR_ODB)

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

# wires from placement, with the 0.01 that sign-off takes for M8 and M9, which the
# platform leaves without resistance
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
estimate_parasitics -placement

# power virus
# every match bit and run value toggles each cycle, so every net that is not a
# clock is given one transition a cycle
set_power_activity -global -activity 1.0 -duty 0.5
report_power > $out/$level.power.rpt

# macros at the top
# a tile counts with the power of the tile's own estimate, and every SRAM with
# its Liberty power plus the adder for its traffic
if {$level eq "top"} {
  set tile_mw $::env(TILE_MW)
  set sram_total 0.0
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {$master eq "mf_tile"} {
      set_pdnsim_inst_power -inst $name -power [expr {$tile_mw * 1e-3}]
      puts "tile $name $tile_mw mW"
    } elseif {[string match fakeram* $master]} {
      set liberty_mw [expr {[lindex [sta::instance_power $inst [sta::cmd_scene]] 3] * 1e3}]
      set adder [expr {$master eq "fakeram7_64x256" ? 6.0 : 3.0}]
      set sram_mw [expr {$liberty_mw + $adder}]
      set_pdnsim_inst_power -inst $name -power [expr {$sram_mw * 1e-3}]
      set sram_total [expr {$sram_total + $sram_mw}]
      puts [format "sram %s %s %.3f + %.1f mW" $name $master $liberty_mw $adder]
    }
  }
  puts [format "srams %.2f mW in all" $sram_total]
}

# macro outlines for the maps
set block [ord::get_db_block]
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
# every point of flow/enschede_mf/bumps.toml becomes a source as wide as the M9
# strap under it, after a check that it lies on a strap of its own net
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
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set vsrc [open $out/$net.vsrc w]
    set missed 0
    foreach point $points($net) {
      lassign $point layer x y
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set hit 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set hit 1
          break
        }
      }
      if {!$hit || $layer ne "M9"} {
        incr missed
        continue
      }
      puts $vsrc [format "%.3f,%.3f,0.48,%.2f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    close $vsrc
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
  set options {}
  if {$level eq "top"} {
    lappend options -vsrc $out/$net.vsrc
  }
  analyze_power_grid -net $net {*}$options \
    -voltage_file $out/$level.$net.voltage.csv \
    -error_file $out/$level.$net.error.txt
}
