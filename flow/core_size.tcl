# Core size from the netlist

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# sum cell and macro area by query
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# size the core at the target utilization and aspect, long side east-west
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area * $aspect)}]
set height [expr {$width / $aspect}]

# Round the height up to whole rows (0.27 um) and take the width from it on the site and M5 track
# grid (0.432 um). Choose the south margin so that the north core edge lies on 2.16 um, a multiple
# of both rows and M4 tracks (0.048 um), so that macros abutting it have their pins on track.
set height [expr {ceil($height / 0.27 - 1e-9) * 0.27}]
set width [expr {ceil($height * $aspect / 0.432 - 1e-9) * 0.432}]
puts [format "core size: %.2f x %.2f um from the netlist" $width $height]

# keep the frozen outline when one is given
if {[info exists ::env(CORE_FROZEN_UM)] && $::env(CORE_FROZEN_UM) ne ""} {
  lassign $::env(CORE_FROZEN_UM) width height
  puts [format "core size: frozen at %.2f x %.2f um" $width $height]
}
set margin $::env(CORE_MARGIN_UM)
set south [expr {ceil(($margin + $height) / 2.16 - 1e-9) * 2.16 - $height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $south \
  [expr {$margin + $width}] [expr {$south + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$south + $height + $margin}]]

puts [format "core size: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
