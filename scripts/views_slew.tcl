# A timing model carries no slew limit of its own, so each named input of the Liberty
# file gets the limit that its setup arcs were written at.
proc limit_input_slew {lib names limit} {
  set channel [open $lib]
  set model [split [read $channel] "\n"]
  close $channel
  set limited {}
  set pin ""
  foreach line $model {
    lappend limited $line
    if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {$pin in $names && [string trim $line] eq "direction : input;"} {
      lappend limited "      max_transition : $limit;"
      set pin ""
    }
  }
  set channel [open $lib w]
  puts -nonewline $channel [join $limited "\n"]
  close $channel
}
