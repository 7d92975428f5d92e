# Final timing and checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# time the routed design in both modes against port budgets from the built tree, with each corner's parasitics
set ::clock_tree_built 1
set_mode func
read_sdc $::env(DMT_SDC_PATH)
read_sdc -mode shift $::env(DMT_SHIFT_SDC_PATH)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
read_spef -name extracted $::env(RESULTS_DIR)/6_final.spef
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) -spef extracted
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef extracted
set_mode func
set reports $::env(DMT_REPORTS)

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set stream [open $reports/final_timing.rpt w]
puts $stream [format "setup WNS %.1f ps\nsetup TNS %.1f ps\nhold WNS %.1f ps" $wns $tns $hold]
close $stream
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $reports/final_timing.rpt
report_checks -path_delay min -group_path_count 10 >> $reports/final_timing.rpt
report_checks -path_delay min -group_path_count 10 -scenes {shift_slow shift_fast} >> $reports/final_timing.rpt
report_clock_skew >> $reports/final_timing.rpt

# limits with scan_en free, since the timer gives a net held by case analysis no slew
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
puts [format "final: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps over both modes" $wns $tns $hold]
puts [format "final: %d slew, %d capacitance and %d fanout misses with scan_en free" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
set_case_analysis 0 [get_ports scan_en]

# router markers left in the last detailed route
set markers 0
set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
if {![file exists $drc_report]} {
  set drc_report $::env(DMT_ROUTE_DRC)
}
set stream [open $drc_report]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $stream
puts "final: $markers router markers in [file tail $drc_report]"

# static drop on each rail, fed over the M9 straps
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -voltage_file $reports/final_ir_$net.csv
}
