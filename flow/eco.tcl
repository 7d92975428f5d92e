# Routed-design ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DMT_ECO_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
file delete -force $::env(REPORTS_DIR)/7_eco_drc.rpt

# both modes on the extracted wires
source $::env(DMT_FLOW_DIR)/eco_common.tcl
time_routed_design 7_eco_start

# Count hold as missed within half the flow's hold margin, since the sign-off extraction reads
# hold a few ps apart from this one. Count limits with scan_en free, as repair_scan_enable.tcl
# does.
proc misses {stage} {
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set counts [list [sta::endpoint_violation_count min]]
  unset_case_analysis [get_ports scan_en]
  lappend counts [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "eco: %s: setup WNS %.1f ps, hold WNS %.1f ps, %d hold ends, %d slew and %d capacitance misses" \
    $stage $setup $hold {*}$counts]
  report_checks -path_delay min -scenes {shift_slow shift_fast} -format end -group_path_count 5
  expr {[tcl::mathop::+ {*}$counts] + ($hold < $::env(HOLD_SLACK_MARGIN) / 2.0)}
}

source $::env(DMT_FLOW_DIR)/hold_report.tcl
report_hold_ends eco $::env(HOLD_SLACK_MARGIN)

if {![misses before]} {
  puts "eco: nothing to repair, the routed design is passed on"
} else {
  # note every cell as it stands
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # repair limits and hold in both modes
  remove_fillers
  global_route -start_incremental
  repair_timing_helper -hold
  source $::env(DMT_FLOW_DIR)/repair_scan_enable.tcl

  # Legalize only new and resized cells: the others are locked around the placer.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # unroute every net at a new, resized or moved cell
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
  }
  puts "eco: [dict size $changed] nets to route again"

  # route the changed nets and fill the rows again
  route_again [dict values $changed]

  extract_all 7_eco_end
  misses after
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
