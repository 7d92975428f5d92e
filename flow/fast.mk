# dmt speed grade settings: release 1.3's layout settings, with what differs at 892 ps

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Spares of release 1.2's mix and rules, placed with the logic after timing repair. 5% of the
# period reaches 18.3 um of wire, which a grid of 15.12 um (56 rows) with centre nodes holds.
include $(DMT_FLOW)/spare.mk
export SPARE_PITCH_UM = 15.12
export SPARE_REACH_UM = 18.3
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(DMT_FLOW)/place_spares.tcl

# setup folded into its band after the first global placement
export POST_GLOBAL_PLACE_TCL = $(DMT_FLOW)/setup_band.tcl

# The stock flow clears the floorplan's variables before placement, the macros' halo among them.
export SPARE_MACRO_HALO = $(MACRO_PLACE_HALO)
