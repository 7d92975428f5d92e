# Spare cells at placement

source $::env(DMT_FLOW_DIR)/post_place_repair.tcl
source $::env(DMT_FLOW_DIR)/spare_clusters.tcl

set block [ord::get_db_block]

# place a cluster at each site and legalize around it
set mix [spare_mix $block [ord::get_db]]
lassign [spare_sites $block spares] sites logic_area
lassign [spare_add_clusters $block $sites $mix spares] spares tie_nets clusters
detailed_placement
spare_hold $block $spares $tie_nets $clusters $logic_area spares
estimate_parasitics -placement
