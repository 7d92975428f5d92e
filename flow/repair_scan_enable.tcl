# Limits with scan_en free

# The timer gives a net held by case analysis no slew, so repair never sees the scan_en tree
# while the functional constraints hold it low. Repair limits with scan_en free, then hold it
# low again as those constraints do.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
puts "scan_en: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses with scan_en free"
repair_design_helper
puts "scan_en: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after repair"
set_case_analysis 0 $scan_enable
