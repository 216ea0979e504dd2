# Slew and hold repair with the margins that sign-off of run F6 asked for,
# on the global routes before detailed routing
source $::env(RAST_FLOW_DIR)/rast.tcl

# Extracted slews came out up to 12% above the global-route estimate, and
# sign-off's hold at one corner at a time up to 9 ps below the flow's view
# with both corners loaded, so both repairs keep that much in hand.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
repair_design -slew_margin [rast::setting RAST_ROUTE_SLEW_MARGIN 15] -verbose
repair_timing -hold -hold_margin [rast::setting RAST_ROUTE_HOLD_MARGIN 12] -verbose
repair_timing -setup -setup_margin 0 -verbose
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_rast_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
