# Placed timing and checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $::env(DMT_REPORTS)
set failures {}

# time setup at the slow corner and hold at both
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set stream [open $reports/place_timing.rpt w]
puts $stream [format "setup WNS %.1f ps\nsetup TNS %.1f ps\nhold WNS %.1f ps" $wns $tns $hold]
close $stream
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} >> $reports/place_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/place_timing.rpt
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $hold]

# every endpoint constrained; check_setup gives 1 when clean
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set checks {-unconstrained_endpoints -multiple_clock -loops -generated_clocks}
if {![check_setup {*}$checks]} {
  check_setup -verbose {*}$checks
  lappend failures "check_setup is not clean: unconstrained endpoints or loops"
}

# Every register clocked. A spare register has its clock tied low by its cluster's tie cell and
# is the only kind that may have none.
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked_report [sta::redirect_string_end]
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
set spare_clocks 0
set unclocked 0
foreach line [split $unclocked_report \n] {
  if {![regexp {^\s+(\S+)/(\w+)$} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
  if {$spare_prefix ne "" && [string match "${spare_prefix}c*_reg_*" $inst_name] && $net ne "NULL"
      && [string match "${spare_prefix}c*_low_*" [$net getName]]} {
    incr spare_clocks
    continue
  }
  incr unclocked
  puts "place: $inst_name/$pin_name has no clock"
}
if {$unclocked} {
  lappend failures "$unclocked register clock pins have no clock"
}
if {$spare_clocks} {
  puts "place: $spare_clocks spare registers with their clock tied low"
}

# macros placed, fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} violations] || ($violations ne "" && $violations != 0)} {
  lappend failures "check_placement: $violations"
}

# every supply pin on its net, and each supply net a whole grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} { puts "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

write_def $::env(DMT_PLACE_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(DMT_PLACE_V)

# write a copy for equivalence checking without the scan outputs, which the RTL ties low
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} [file rootname $::env(DMT_PLACE_V)]_noscan.v
foreach failure $failures {
  puts "place: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "place: checks passed"
