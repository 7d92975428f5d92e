# After repair of placed timing

# Timing repair removes buffers without regard to fanout: buffer again where the limit is broken.
source $::env(DMT_FLOW_DIR)/repair_scan_enable.tcl
detailed_placement
estimate_parasitics -placement
