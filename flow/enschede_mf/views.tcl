source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The routed database is read as sign-off exported it, with the escaped slashes of the
# tree's net names made plain, because its extraction names the nets so. Its SPEF
# separates the hierarchy with '|', as the header says.
read_db $::env(VIEWS_ODB)
set spef $::env(VIEWS_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# The func SDC is read without its input driver, which write_timing_model would count
# into every arc. The flow SDC around it leaves scan_en and test_mode free, so that the
# view keeps their arcs for the chip's shift mode.
set channel [open $::env(TOP_FUNC_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength $lines] - 1} {
  utl::error FLW 941 "$::env(TOP_FUNC_SDC) must set the input driver in exactly one line"
}
set views_sdc $::env(OBJECTS_DIR)/views_func.sdc
set channel [open $views_sdc w]
puts -nonewline $channel [join $kept "\n"]
close $channel
set ::env(TOP_FUNC_SDC) $views_sdc

set ::clock_tree_built 1
set ::top_views 1
read_sdc $::env(SDC_FILE)

# Sign-off's modes hold scan_en and test_mode by case analysis, so the flow SDC makes
# their setup paths false. The chip times them in shift, so the view keeps those arcs.
unset_path_exceptions -setup -from [get_ports {test_mode scan_en}]

# the model starts at the clock ports, so it holds the tree's latency
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
report_clock_latency -include_internal_latency

# input slew
# As in the tile's views, setup is written at the slew limit that the view puts on its
# data inputs, the kit's own limit on the buffers behind them, and hold at a sharp edge.
set input_slew_limit 320
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {VDD VSS}} {
    lappend data_inputs $port
  }
}
set_input_transition -max $input_slew_limit $data_inputs
set_input_transition -min 0 $data_inputs

set lib $::env(VIEWS_OUT)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $lib

source [file join [file dirname [info script]] .. .. scripts views_slew.tcl]
limit_input_slew $lib [lmap port $data_inputs {get_full_name $port}] $input_slew_limit

# The abstract is the same at every corner, so one session writes it. The grid declares
# no supply pins, and the abstract would then give every rail, strap and via of VDD and
# VSS as a pin shape (25 MB). The chip's bumps land on M9, so in this session only the
# M9 straps are made pins.
if {$corner eq "typical"} {
  set block [ord::get_db_block]
  foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    $bpin setPlacementStatus FIRM
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/$::env(DESIGN_NAME).lef
}
