# After the floorplan

source $::env(DMT_FLOW_DIR)/pins.tcl
source $::env(DMT_FLOW_DIR)/scan_replace.tcl
