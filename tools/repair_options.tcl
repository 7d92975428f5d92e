# Repair options of the router

# laypnr's hold repair also pads ends that meet the hold margin narrowly, which cost 1,271
# buffers for 36 missed ends in the ECO of final-6. -hold_missed_only repairs the missed ends
# alone and reached the same margin there with 26.
if {[info commands ::dmt_stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::dmt_stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::dmt_stock_repair_timing_helper {*}$args -hold_missed_only
  }
}
