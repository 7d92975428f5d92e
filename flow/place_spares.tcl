# Spare cells at placement

source $::env(DMT_FLOW_DIR)/post_place_repair.tcl
source $::env(DMT_FLOW_DIR)/spare_clusters.tcl

set block [ord::get_db_block]

# place a cluster at each site and legalize around it
set mix [spare_mix $block [ord::get_db]]
lassign [spare_sites $block $::env(SPARE_MACRO_HALO) spares] sites logic_area keepouts
set sites [spare_cover $block $sites $keepouts $::env(SPARE_PITCH_UM) spares]
lassign [spare_add_clusters $block $sites $mix spares] spares tie_nets clusters
detailed_placement
spare_hold $block $spares $tie_nets $clusters $logic_area spares
global_connect
estimate_parasitics -placement
