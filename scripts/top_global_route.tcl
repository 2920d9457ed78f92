source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

# congestion with the top's layer adjustments, of the placed top or after the clock tree
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 15 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/top_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/${stage}_grt.odb

# layout and congestion pictures, when run with -gui
if {[gui::enabled]} {
  set die [[ord::get_db_block] getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Nets/*" visible false
  save_image -area $area -width 2400 $::env(REPORTS_DIR)/top_layout.png

  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $area -width 2400 $::env(REPORTS_DIR)/top_congestion.png

  # bins of the map for scripts/congestion_png.py, which draws the small picture
  gui::dump_heatmap Routing $::env(REPORTS_DIR)/top_congestion.csv
}
