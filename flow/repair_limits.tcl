# Limits for repair

# Not every stage of the stock flow bars the platform's cells before it repairs.
set_dont_use $::env(DONT_USE_CELLS)

# Lane registers may drive at most 16 loads. Hold every net to that in each repair, so that
# buffers go where cloning leaves more.
set_max_fanout $::env(LANE_MAX_FANOUT) [current_design]

# take the router's own repair options, where the make include names them
if {[info exists ::env(DMT_REPAIR_OPTIONS)] && $::env(DMT_REPAIR_OPTIONS) ne ""} {
  source $::env(DMT_REPAIR_OPTIONS)
}
