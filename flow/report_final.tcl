# Final timing and checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# time the routed design against port budgets from the built tree, with each corner's parasitics
set ::clock_tree_built 1
read_sdc $::env(DMT_SDC_PATH)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set reports $::env(DMT_REPORTS)

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set stream [open $reports/final_timing.rpt w]
puts $stream [format "setup WNS %.1f ps\nsetup TNS %.1f ps\nhold WNS %.1f ps" $wns $tns $hold]
close $stream
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $reports/final_timing.rpt
report_checks -path_delay min -group_path_count 10 >> $reports/final_timing.rpt
report_clock_skew >> $reports/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
puts [format "final: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $hold]

# router markers left in the last detailed route
set markers 0
set stream [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $stream
puts "final: $markers router markers"

# static drop on each rail, fed over the M9 straps
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -voltage_file $reports/final_ir_$net.csv
}
