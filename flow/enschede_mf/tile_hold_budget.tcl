# The tiles' boundary hold budget as extra hold at their pins, for the top's hold repair.
# For each budgeted pin and edge the tile's views give how much later than the tile's
# clock pin, in early arrivals at FF, the pin must switch beyond its own hold arc. The
# hold check at the pin takes the capture clock late and the data early, less the
# pessimism of the common path up to the trunk's tile branch (clock_tiles, from
# clock_trunk.tcl), and adds the pin's hold uncertainty. Both are taken off, and what
# is left is added to the check by set_min_delay, which OpenSTA adds to the hold arc.
# On the routed top of release-1.2d this read chunk_valid of g_tile[7] 4.6 ps short of its
# budget where make boundary-margin, flat, read 2.7 ps: the tile's clock pin is a lumped
# load here and reaches its early clock about 4 ps later than flat.
proc clock_arrivals {pin scene} {
  sta::redirect_string_begin
  if {$scene eq ""} {
    report_arrival $pin
  } else {
    report_arrival -scene $scene $pin
  }
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "tile_hold_budget.tcl: no rising clk arrival at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

proc apply_tile_hold_budget {file uncertainty} {
  set requirements [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^tile_hold_budget (\S+) (rise|fall) ([-0-9.]+)$} $line -> pin edge value]} {
      dict set requirements $pin $edge $value
    } elseif {$line ne "" && ![string match "#*" $line]} {
      error "tile_hold_budget.tcl: $file: cannot read '$line'"
    }
  }
  close $channel
  if {![dict size $requirements]} {
    error "tile_hold_budget.tcl: $file holds no requirement"
  }

  # hold is judged at FF; with both corners loaded report_arrival needs the scene
  set scene ""
  if {[llength [sta::scenes]] > 1} {
    set scene fast
  }
  lassign [clock_arrivals [get_pins clock_tiles/A] $scene] common_early common_late
  set common [expr {$common_late - $common_early}]

  set count 0
  set tiles [get_cells -filter "ref_name == mf_tile" *]
  if {![llength $tiles]} {
    error "tile_hold_budget.tcl: no mf_tile instance"
  }
  foreach tile $tiles {
    set name [get_full_name $tile]
    lassign [clock_arrivals [get_pins $name/clk] $scene] early late
    set variation [expr {$late - $early - $common}]
    dict for {pin edges} $requirements {
      dict for {edge value} $edges {
        set extra [expr {$value - $uncertainty - $variation}]
        if {$extra > 0} {
          set_min_delay -${edge}_to [get_pins $name/$pin] [format %.2f $extra]
          incr count
        }
      }
    }
  }
  return $count
}
