# Cells by unit

source [file join [file dirname [info script]] read_lefs.tcl]
read_verilog $::env(UNIT_NETLIST)
link_design dmt
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source [file join [file dirname [info script]] units.tcl]
set units $::dmt_units
set unit_of [unit_of_cells $block]

# sum by unit, and the threshold mix over all standard cells
set table {}
set vts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit [dict get $unit_of $inst]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict update table $unit row {
    if {![info exists row]} { set row {cells 0 flops 0 area 0.0} }
    dict incr row cells
    if {[regexp {^(DFF|SDF)} [$master getName]]} { dict incr row flops }
    dict set row area [expr {[dict get $row area] + $area}]
  }
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} { dict incr vts $vt }
}

set totals {cells 0 flops 0 area 0.0}
set out [open $::env(UNIT_REPORT) w]
puts $out "==================  =======  =======  ==========="
puts $out "unit                cells    flops    area (um2)"
puts $out "==================  =======  =======  ==========="
foreach unit [concat $units top] {
  if {![dict exists $table $unit]} continue
  set row [dict get $table $unit]
  puts $out [format "%-18s  %7d  %7d  %11.1f" "``$unit``" [dict get $row cells] [dict get $row flops] [dict get $row area]]
  dict incr totals cells [dict get $row cells]
  dict incr totals flops [dict get $row flops]
  dict set totals area [expr {[dict get $totals area] + [dict get $row area]}]
}
puts $out [format "%-18s  %7d  %7d  %11.1f" total [dict get $totals cells] [dict get $totals flops] [dict get $totals area]]
puts $out "==================  =======  =======  ==========="
foreach vt {L R SL} {
  if {![dict exists $vts $vt]} { dict set vts $vt 0 }
}
set cells [expr {[dict get $vts L] + [dict get $vts R] + [dict get $vts SL]}]
set slvt [expr {100.0 * [dict get $vts SL] / $cells}]
puts $out ""
puts $out [format "Threshold mix of the %d standard cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%." $cells \
  [expr {100.0 * [dict get $vts L] / $cells}] [expr {100.0 * [dict get $vts R] / $cells}] $slvt]
close $out
puts [format "units: %d cells, SLVT %.1f%%, table in %s" [dict get $totals cells] $slvt $::env(UNIT_REPORT)]
