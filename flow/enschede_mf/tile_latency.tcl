# The tile's timing view holds its own tree as clock tree path arcs on clk, from its first
# to its last register (ps). A view written before the tile's tree has none, and counts as
# 0 with a warning. TILE_CLOCK_LATENCY (ps) overrides the view, for a view of the placed
# tile, whose arcs hold no tree but whose clock tree paths hold its unbuffered clock net.
proc tile_clock_paths {lib_file} {
  if {[info exists ::env(TILE_CLOCK_LATENCY)]} {
    utl::info FLW 923 "tile latency taken as $::env(TILE_CLOCK_LATENCY) ps from TILE_CLOCK_LATENCY"
    return [list $::env(TILE_CLOCK_LATENCY) $::env(TILE_CLOCK_LATENCY)]
  }
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    utl::error FLW 921 "$lib_file is not in ps"
  }
  set values {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $side]
    if {[regexp $pattern $text -> value]} {
      lappend values $value
    }
  }
  if {[llength $values] != 2} {
    utl::warn FLW 922 "$lib_file has no clock tree path on clk, so the tile's latency is taken as 0"
    return {0.0 0.0}
  }
  return $values
}

# the mean of the first and last register, which the top's registers match
proc tile_clock_latency {lib_file} {
  lassign [tile_clock_paths $lib_file] early late
  return [expr {($early + $late) / 2.0}]
}

# The SRAMs are clocked this much (ps) ahead of the registers, for the 50 ps of hold on
# their inputs and for the bank read into the far tiles.
set ::sram_clock_lead 80.0

# clock pins of the top's own registers and SRAMs, leaving out the tiles
proc own_clock_pins {} {
  return [get_pins -quiet [lmap pin [all_registers -clock_pins] {
    expr {[get_property [get_cells -of_objects $pin] ref_name] eq "mf_tile" ? [continue] : $pin}
  }]]
}
