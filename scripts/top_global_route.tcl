source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# congestion of the placed top before the clock tree, with the flow's layer adjustments
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 15 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/top_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/3_place_grt.odb
