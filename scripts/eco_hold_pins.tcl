# The shift and mbist SDCs source the func SDC by a path relative to the repository's
# root, so the session runs from there.
cd [file dirname [file dirname [file normalize [info script]]]]

# one mode at the fast corner alone, with sign-off's parasitics, as sign-off times hold
source scripts/fast_liberty.tcl
read_fast_liberty $::env(FAST_LIB_FILES) [file rootname $::env(ECO_HOLD_OUT)]_liberty
read_db $::env(ECO_HOLD_ODB)
read_spef $::env(ECO_HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_HOLD_SDC)
set_propagated_clock [all_clocks]

set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "mf_tile"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $pins] == 0} {
  error "eco_hold_pins.tcl: no tile input is connected"
}

# the worst tile input of the mode, for the ECO's spare delay cell
set mode [file rootname [file tail $::env(ECO_HOLD_SDC)]]
set path [lindex [find_timing_paths -path_delay min -to $pins -group_path_count 1 -endpoint_path_count 1] 0]
if {$path eq ""} {
  error "eco_hold_pins.tcl: no hold path ends at a tile input in $mode"
}
set slack [get_property $path slack]
set pin [get_full_name [get_property $path endpoint]]
set out [open $::env(ECO_HOLD_OUT) w]
puts $out [list $mode $pin [format %.2f $slack]]
close $out
puts [format "eco_hold_pins: %s, %d tile inputs, least hold slack %.2f ps at %s" $mode [llength $pins] $slack $pin]
