# Macro placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set sliver $::env(MACRO_SLIVER_UM)
set channel $::env(MACRO_CHANNEL_UM)

# find the SRAMs by master, in name order
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}
set height_store [macros_of $block fakeram7_128x64]
set boundary_store [macros_of $block fakeram_256x128]
if {[llength $height_store] != 4 || [llength $boundary_store] != 2} {
  utl::error FLW 903 "expected four fakeram7_128x64 and two fakeram_256x128"
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc place_one {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "macro: %s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

# Stack the height store in the 20-30% band with its pins facing west, toward the decoder, which
# writes and reads it over 428 nets, and the lane's height stage, which reads it over 260. Setup
# and the lane lie east of the column, since setup's banks take 720 bits from setup and give the
# lane 3,078. Centre the column when both gaps to the core edges stay wide routing channels, else
# abut the north edge.
# Leave 2.16 um between the macros: abutted, the wire to the lowest pin of one macro comes
# too close to the M4 obstruction of the macro below.
set master [[lindex $height_store 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set stack_gap $::env(MACRO_STACK_GAP_UM)
set column [expr {4 * $height + 3 * $stack_gap}]

# Centre the column between a VDD and a VSS strap that the cluster grid feeds, picking the pair
# in the band nearest 25% of the width. The column blocks the M8 straps over its whole height,
# so its SRAMs draw their current along the M9 straps alone.
set centre [expr {$core_lx + 0.25 * $core_width}]
set best_share 1.0
set strap_pitch $::env(PDN_M9_PITCH_UM)
set feed [expr {$core_lx + $::env(PDN_M9_OFFSET_UM) + $strap_pitch / 4}]
while {$feed < $core_ux} {
  set share [expr {($feed - $core_lx) / $core_width}]
  if {$share >= 0.20 && $share <= 0.30 && abs($share - 0.25) < abs($best_share - 0.25)} {
    set centre $feed
    set best_share $share
  }
  set feed [expr {$feed + $::env(PDN_FEED_PITCH_UM)}]
}
set x [snap [expr {$centre - $width / 2}] 0.054]
set gap [expr {($core_height - $column) / 2}]
if {$gap >= $sliver} {
  set y [expr {floor(($core_ly + $gap) / 2.16) * 2.16}]
} else {
  set y [expr {$core_uy - $column}]
}
foreach inst $height_store {
  place_one $inst $x $y R0
  set y [expr {$y + $height + $stack_gap}]
}

# Put the boundary store back to back against the north edge, the west macro facing the lane
# and the east one facing the output registers across the channel.
set master [[lindex $boundary_store 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set y [expr {$core_uy - $height}]
set east_x [snap [expr {$core_ux - $channel - $width}] 0.054]
set west_x [expr {$east_x - $width}]
place_one [lindex $boundary_store 0] $west_x $y R0
place_one [lindex $boundary_store 1] $east_x $y MY
