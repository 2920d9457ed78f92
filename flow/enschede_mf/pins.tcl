source $::env(TOP_FLOW)/outline.tcl

# west edge pins lie on M4 tracks (pitch 0.048, offset 0.012)
proc place_west_pins {ports y_start pitch} {
  set y $y_start
  foreach port $ports {
    set y_track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name [get_name $port] -layer M4 -location [list 0 $y_track] \
      -pin_size {0.24 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}

proc scan_ports {tiles} {
  set ports {}
  foreach tile $tiles {
    for {set chain 0} {$chain < 4} {incr chain} {
      set bit [expr {4 * $tile + $chain}]
      lappend ports [get_ports "scan_in\[$bit\]"] [get_ports "scan_out\[$bit\]"]
    }
  }
  return $ports
}

# clocks at the southwest corner
place_west_pins [get_ports {clk s_axil_aclk}] 1.5 0.96

# resets, test control and the south tiles' scan chains beside tile 0
set south_ports [concat [get_ports {rst_n test_mode scan_en}] [scan_ports {0 1 2 3 8}]]
place_west_pins $south_ports 8.0 0.96

# streams and axi4-lite along the spine
set spine_ports [concat \
  [get_ports {in_tdata[*] in_tkeep[*] in_tlast in_tvalid in_tready}] \
  [get_ports {s_axil_*}] \
  [get_ports {rec_tdata[*] rec_tlast rec_tvalid rec_tready}]]
set spine_ports [lsearch -all -inline -not -exact [lmap port $spine_ports {get_name $port}] s_axil_aclk]
set spine_pitch [expr {floor(($::spine_top - $::spine_bottom - 2.0) / [llength $spine_ports] / 0.048) * 0.048}]
place_west_pins [get_ports $spine_ports] [expr {$::spine_bottom + 1.0}] $spine_pitch

# jtag and the north tiles' scan chains beside tile 7
set north_ports [concat [scan_ports {4 5 6 7}] [get_ports {tck trst_n tms tdi tdo tdo_en}]]
place_west_pins $north_ports [expr {$::spine_top + 4.0}] 0.96
