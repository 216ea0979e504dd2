# Spare cells, then the scan chains, which take in the spare flops
source $::env(RAST_FLOW_DIR)/spares.tcl
source $::env(RAST_FLOW_DIR)/scan_stitch.tcl
