# After the first global placement

write_def $::env(RESULTS_DIR)/3_3_place_gp_unstitched.def
source $::env(DMT_FLOW_DIR)/lane_clone.tcl
source $::env(DMT_FLOW_DIR)/scan_stitch.tcl
global_connect
