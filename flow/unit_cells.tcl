# Cells by unit

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $::env(UNIT_NETLIST)
link_design dmt
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set units {u_setup u_decoder u_height_store u_walker u_lane u_assembler u_ring}

proc is_state {inst} {
  expr {[[$inst getMaster] getType] eq "BLOCK" || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]]}
}

proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return NULL
}

# Registers and macros belong to the unit their name begins with. The flat netlist names no
# logic, so each gate counts with the unit whose registers it feeds, and failing that with the
# unit whose registers feed it.
set unit_of {}
set queue {}
foreach inst [$block getInsts] {
  if {![is_state $inst]} continue
  set unit top
  foreach prefix $units {
    if {[string match "${prefix}.*" [$inst getName]]} { set unit $prefix }
  }
  dict set unit_of $inst $unit
  lappend queue $inst
}
set states $queue
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set driver [driver_inst $iterm]
      if {$driver eq "NULL" || [dict exists $unit_of $driver] || [is_state $driver]} continue
      dict set unit_of $driver $unit
      lappend next $driver
    }
  }
  set queue $next
}
foreach inst [$block getInsts] {
  if {[dict exists $unit_of $inst]} continue
  set frontier [list $inst]
  set found top
  for {set depth 0} {$depth < 32 && $found eq "top" && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set driver [driver_inst $iterm]
        if {$driver eq "NULL"} continue
        if {[dict exists $unit_of $driver]} {
          set found [dict get $unit_of $driver]
        } else {
          lappend next $driver
        }
      }
    }
    set frontier $next
  }
  dict set unit_of $inst $found
}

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
