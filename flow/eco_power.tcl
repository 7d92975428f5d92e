# Power recovery ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DMT_POWER_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
file delete -force $::env(REPORTS_DIR)/7_eco_drc.rpt

# Keep this much setup slack, in ps, through every changed cell. The floorplan document derives it
# from an ECO layout on which the flow read no end within 10 ps of setup more than 1.6 ps above
# sign-off.
set setup_margin 2.0
set hold_margin $::env(HOLD_SLACK_MARGIN)

# time both modes at both corners on the extracted wires
source $::env(DMT_FLOW_DIR)/eco_common.tcl
time_routed_design 7_power_start
set slow_scene [lindex [get_scenes] 0]
source $::env(DMT_FLOW_DIR)/eco_power_procs.tcl

# note every cell as it stands
set before [cell_snapshot]

# Lock the clock tree, since hold repair shifts neighbouring cells to make room for its buffers
# and the clock tree must keep its places.
set clock_cells {}
foreach name [dict keys [clock_drivers]] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend clock_cells $inst
  }
}
report_power_state before

# Every changed cell keeps its first master here, so that a last check can take it back.
set changed_masters {}

# Swap threshold voltage, SLVT first and then LVT, the leakiest cells first. Cells far from the
# margin go in bulk passes, each checked on every failing path; the rest one at a time.
foreach {from to} {SL R SL L L R} {
  set candidates [logic_cells $from]
  foreach threshold {150 100 70 50 35 25} {
    set candidates [bulk_swap $candidates $from $to $threshold]
  }
  set candidates [single_swap $candidates $from $to]
  puts [format "eco-power: vt %s to %s: %d cells left at %s" $from $to [llength $candidates] $from]
}

# Swap the registers in the same order, one at a time, with their inputs held to both margins.
foreach {from to} {SL R SL L L R} {
  register_swap [register_cells $from] $from $to
}
set undone [undo_on_failing_paths $changed_masters]
puts "eco-power: vt: [llength $undone] cells taken back on paths under the margin"
report_power_state "threshold swaps"

# Downsize cells of drive 2 and more where the slack through them allows, repair buffers too
downsize_cells
set undone [undo_on_failing_paths $changed_masters]
puts "eco-power: downsizing: [llength $undone] cells taken back on paths under the margin"
report_power_state "downsizing"

# hold buffers by group, before their repair
report_hold_buffers "before hold repair"

# share the hold delay of the decoder's beat registers
share_decoder_hold

# take out hold buffers that the hold margin does not need
remove_spare_hold_buffers

# repair what misses hold, and the limits, in both modes
remove_fillers
global_route -start_incremental
repair_timing_helper -hold
source $::env(DMT_FLOW_DIR)/repair_scan_enable.tcl
report_hold_buffers "after hold repair"
report_power_state "hold repair"

# place the changes and route them
legalize_and_route $before
extract_all 7_power_routed
report_power_state routed

# Repair what the new wires broke: setup to 0 and hold to its margin in both modes, and the
# limits, then place and route those changes in the same way. Setup repair may size and buffer
# but swaps no pins and rebuilds no logic, which the frozen check of sign-off allows.
if {[sta::worst_slack_cmd max] < 0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin / 2.0
    || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  set routed [cell_snapshot]
  remove_fillers
  global_route -start_incremental
  set ::env(SKIP_PIN_SWAP) 1
  set ::env(SKIP_GATE_CLONING) 1
  repair_timing_helper -setup
  repair_timing_helper -hold
  source $::env(DMT_FLOW_DIR)/repair_scan_enable.tcl
  legalize_and_route $routed
  extract_all 7_power_end
} else {
  puts "eco-power: the routed design keeps setup, the hold margin and the limits"
}
report_power_state after
report_hold_buffers after

foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
