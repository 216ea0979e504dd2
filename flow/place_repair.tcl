# Setup repair on the legal placement, then a placement report
source $::env(RAST_FLOW_DIR)/rast.tcl

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin [rast::setting RAST_PLACE_SETUP_MARGIN 0] -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
utl::info FLW 920 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
global_connect

source $::env(RAST_FLOW_DIR)/place_report.tcl
