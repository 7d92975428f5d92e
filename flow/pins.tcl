# Pin plan

set block [ord::get_db_block]
set core [$block getCoreArea]

# list ports by patterns, each bus in bit order
proc pin_group {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
      }
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $found]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# spread pins evenly over a stretch of one edge, alternating two layers, each on its own track
proc place_edge {block names edge layers from to} {
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set tech [[ord::get_db] getTech]
  set count [llength $names]
  set step [expr {double($to - $from) / $count}]
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set target [expr {round($from + ($i + 0.5) * $step)}]
    if {$edge in {west east}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $target) < abs($best - $target)} { set best $track }
    }
    switch $edge {
      west  { set location [list [$die xMin] $best] }
      east  { set location [list [$die xMax] $best] }
      south { set location [list $best [$die yMin]] }
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
    incr i
  }
  puts "pins: [llength $names] on the $edge edge, $layers"
}

set west [pin_group $block {rst_n cb_valid cb_ready cb_data* bt_valid bt_ready bt_data*}]
set east [pin_group $block {tri1_* tri0_* vtx1_* vtx0_*}]
set ring [pin_group $block {ring_rst_n ring_in_* ring_clk ring_out_*}]
set scan [pin_group $block {scan_en scan_in* scan_out*}]

# every signal port must have a side
set placed [concat clk $west $east $ring $scan]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    utl::error FLW 901 "port [$bterm getName] has no side in the pin plan"
  }
}

# place clk at the southern end of the west edge, on M6 for the trunk
set core_height [expr {[$core yMax] - [$core yMin]}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set clock_band [expr {[$core yMin] + 0.03 * $core_height}]
place_edge $block clk west {M6} [$core yMin] $clock_band

# place inputs on the west edge, outputs and credits on the east edge
place_edge $block $west west {M4 M6} $clock_band [$core yMax]
place_edge $block $east east {M4 M6} [$core yMin] [$core yMax]

# place the ring in the west half and scan beside it on the south edge
place_edge $block $ring south {M5 M7} [expr {[$core xMin] + 0.05 * $core_width}] [expr {[$core xMin] + 0.45 * $core_width}]
place_edge $block $scan south {M5 M7} [expr {[$core xMin] + 0.50 * $core_width}] [expr {[$core xMin] + 0.90 * $core_width}]
