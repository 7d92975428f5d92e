# Spare-cell ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DMT_SPARE_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
file delete -force $::env(REPORTS_DIR)/7_eco_drc.rpt

proc um {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc is_fill {master} {
  regexp {^(FILLER|DECAP)} [$master getName]
}

proc dict_or_zero {values key} {
  if {[dict exists $values $key]} { return [dict get $values $key] }
  return 0.0
}

proc overlap {first second} {
  lassign $first alx aly aux auy
  lassign $second blx bly bux buy
  set dx [expr {min($aux, $bux) - max($alx, $blx)}]
  set dy [expr {min($auy, $buy) - max($aly, $bly)}]
  expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}
}

# time both modes at both corners on the extracted wires
source $::env(DMT_FLOW_DIR)/eco_common.tcl
time_routed_design 7_spare_start

proc report_state {stage} {
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts [format "eco-spare: %s: setup WNS %.1f ps, hold WNS %.1f ps, %d cells, %.1f um2" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $cells $area]
}
report_state before

# the cluster's mix, in the order the cells are placed and tied
set prefix $::env(SPARE_PREFIX)
set vt $::env(SPARE_VT)
set mix {}
foreach {kind cell count} $::env(SPARE_MIX) {
  set master [$db findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 931 "spare cell ${cell}_ASAP7_75t_$vt is not in the libraries"
  }
  lappend mix $kind $master $count
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)_ASAP7_75t_$vt]
set cluster_width 0.0
foreach {kind master count} $mix {
  set cluster_width [expr {$cluster_width + $count * [um [$master getWidth]]}]
}

# keep-outs: macros with their halos, and a strip in front of each macro's pin edge
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set strip $::env(SPARE_PIN_STRIP_UM)
set keepouts {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lx [expr {[um [$box xMin]] - $halo_x}]
  set ly [expr {[um [$box yMin]] - $halo_y}]
  set ux [expr {[um [$box xMax]] + $halo_x}]
  set uy [expr {[um [$box yMax]] + $halo_y}]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set pin_x [expr {$pin_x + [um [[$iterm getBBox] xCenter]]}]
    incr pins
  }
  if {$pins && $pin_x / $pins < [um [$box xCenter]]} {
    set lx [expr {$lx - $strip}]
  } elseif {$pins} {
    set ux [expr {$ux + $strip}]
  }
  lappend macro_boxes [list $lx $ly $ux $uy]
  lappend keepouts [list $lx $ly $ux $uy]
}

# keep-outs: strips along the core edges that hold ports
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [um [$box xCenter]]
    set y [um [$box yCenter]]
    if {$x <= $core_lx} { dict set port_edges west [list $core_lx $core_ly [expr {$core_lx + $strip}] $core_uy] }
    if {$x >= $core_ux} { dict set port_edges east [list [expr {$core_ux - $strip}] $core_ly $core_ux $core_uy] }
    if {$y <= $core_ly} { dict set port_edges south [list $core_lx $core_ly $core_ux [expr {$core_ly + $strip}]] }
    if {$y >= $core_uy} { dict set port_edges north [list $core_lx [expr {$core_uy - $strip}] $core_ux $core_uy] }
  }
}
dict for {edge box} $port_edges {
  lappend keepouts $box
}
puts "eco-spare: keep-outs: [llength $keepouts] boxes, ports on the [join [lsort [dict keys $port_edges]] {, }] edges"

proc kept_out {x y} {
  foreach box $::keepouts {
    lassign $box lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} { return 1 }
  }
  return 0
}

# logic area by tile of the base grid
set pitch $::env(SPARE_PITCH_UM)
set columns [expr {int(($core_ux - $core_lx) / $pitch)}]
set rows [expr {int(($core_uy - $core_ly) / $pitch)}]
set origin_x [expr {$core_lx + ($core_ux - $core_lx - $columns * $pitch) / 2}]
set origin_y [expr {$core_ly + ($core_uy - $core_ly - $rows * $pitch) / 2}]
set logic_area 0.0
set tile_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set box [$inst getBBox]
  set area [expr {[um [$box dx]] * [um [$box dy]]}]
  set logic_area [expr {$logic_area + $area}]
  set column [expr {int(floor(([um [$box xCenter]] - $origin_x) / $pitch))}]
  set row [expr {int(floor(([um [$box yCenter]] - $origin_y) / $pitch))}]
  dict set tile_area $column,$row [expr {[dict_or_zero $tile_area $column,$row] + $area}]
}

# Give each tile of more than the mean logic density a centre node, on top of the base grid, and
# move a node out of a keep-out to the nearest free point, or drop it if that is over half a pitch away.
set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
foreach box $macro_boxes {
  set free_area [expr {$free_area - [overlap $box [list $core_lx $core_ly $core_ux $core_uy]]}]
}
set mean_density [expr {$logic_area / $free_area}]
set nodes {}
for {set column 0} {$column <= $columns} {incr column} {
  for {set row 0} {$row <= $rows} {incr row} {
    lappend nodes [list [expr {$origin_x + $column * $pitch}] [expr {$origin_y + $row * $pitch}] base]
  }
}
set dense_tiles 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set lx [expr {$origin_x + $column * $pitch}]
    set ly [expr {$origin_y + $row * $pitch}]
    set tile [list $lx $ly [expr {$lx + $pitch}] [expr {$ly + $pitch}]]
    set tile_free [expr {$pitch * $pitch}]
    foreach box $macro_boxes {
      set tile_free [expr {$tile_free - [overlap $box $tile]}]
    }
    if {$tile_free < 0.25 * $pitch * $pitch} continue
    if {[dict_or_zero $tile_area $column,$row] / $tile_free > $mean_density} {
      lappend nodes [list [expr {$lx + $pitch / 2}] [expr {$ly + $pitch / 2}] centre]
      incr dense_tiles
    }
  }
}
puts [format "eco-spare: grid %d x %d nodes at %.1f um, mean logic density %.1f%%, %d denser tiles" \
  [expr {$columns + 1}] [expr {$rows + 1}] $pitch [expr {100 * $mean_density}] $dense_tiles]

set margin 1.0
set sites {}
set dropped 0
foreach node $nodes {
  lassign $node x y kind
  set best {}
  set best_move 1e9
  if {![kept_out $x $y]} {
    set best [list $x $y]
    set best_move 0.0
  }
  if {$best eq {}} {
    foreach box $keepouts {
      lassign $box lx ly ux uy
      foreach candidate [list [list [expr {$lx - $margin}] $y] [list [expr {$ux + $margin}] $y] \
                              [list $x [expr {$ly - $margin}]] [list $x [expr {$uy + $margin}]]] {
        lassign $candidate cx cy
        set cx [expr {min(max($cx, $core_lx + $margin), $core_ux - $margin)}]
        set cy [expr {min(max($cy, $core_ly + $margin), $core_uy - $margin)}]
        if {[kept_out $cx $cy]} continue
        set move [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$move < $best_move} {
          set best [list $cx $cy]
          set best_move $move
        }
      }
    }
  }
  if {$best eq {} || $best_move > $pitch / 2} {
    incr dropped
    continue
  }
  lappend sites [concat $best $kind]
}
puts "eco-spare: [llength $sites] clusters, $dropped nodes dropped in keep-outs"

# Take out whole runs of fill, nearest first, until they hold twice the cluster's width and one
# of them the widest cell; the spares then land in those sites alone. Runs within 4 um of rows.
set tie_inputs 0
foreach {kind master count} $mix {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr tie_inputs $count
    }
  }
}
set ties_per_cluster [expr {int(ceil(double($tie_inputs) / $::env(SPARE_TIE_FANOUT))) + 1}]
set needed [expr {2.0 * ($cluster_width + $ties_per_cluster * [um [$tie_master getWidth]])}]
set widest 0.0
foreach {kind master count} $mix {
  set widest [expr {max($widest, [um [$master getWidth]])}]
}

# find the runs of abutting fill cells in each row
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  dict lappend by_row [expr {round(([um [$box yMin]] - $core_ly) / $row_height)}] \
    [list [$box xMin] [$box xMax] [is_fill $master] $inst]
}
set runs {}
dict for {row cells} $by_row {
  set run {}
  set run_end -1
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell lx ux fill inst
    if {$fill && $lx == $run_end} {
      lappend run $inst
    } else {
      if {[llength $run]} { lappend runs [list $row $run_lx $run_end $run] }
      set run [expr {$fill ? [list $inst] : {}}]
      set run_lx $lx
    }
    set run_end [expr {$fill ? $ux : -1}]
  }
  if {[llength $run]} { lappend runs [list $row $run_lx $run_end $run] }
}
puts "eco-spare: [llength $runs] runs of fill in [dict size $by_row] rows"

set removed 0
set removed_width 0.0
set taken {}
foreach site $sites {
  lassign $site x y
  set near {}
  foreach run $runs {
    lassign $run row lx ux
    set run_y [expr {$core_ly + ($row + 0.5) * $row_height}]
    if {abs($run_y - $y) > 4} continue
    set dx [expr {max(0.0, max([um $lx] - $x, $x - [um $ux]))}]
    lappend near [list [expr {$dx + abs($run_y - $y)}] $run]
  }
  set width 0.0
  set longest 0.0
  foreach entry [lsort -real -index 0 $near] {
    if {$width >= $needed && $longest >= $widest} break
    lassign [lindex $entry 1] row lx ux cells
    if {[dict exists $taken $row,$lx]} continue
    dict set taken $row,$lx 1
    set length [um [expr {$ux - $lx}]]
    set width [expr {$width + $length}]
    set longest [expr {max($longest, $length)}]
    foreach inst $cells {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set removed_width [expr {$removed_width + $width}]
  if {$width < $needed || $longest < $widest} {
    puts [format "eco-spare: cluster at %.1f %.1f finds %.1f of %.1f um of fill" $x $y $width $needed]
  }
}
puts [format "eco-spare: %d fill cells taken out, %.1f um of rows" $removed $removed_width]

# add the clusters
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
set spares {}
set tie_nets {}
set number 0
foreach site $sites {
  lassign $site x y kind
  set cluster [format "%sc%03d" $prefix $number]
  puts [format "eco-spare: cluster %s at %.2f %.2f, %s node" $cluster $x $y $kind]
  set members {}
  foreach {kind master count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend members [odb::dbInst_create $block $master ${cluster}_${kind}_$index]
    }
  }
  set ties {}
  for {set index 0} {$index < $ties_per_cluster} {incr index} {
    lappend ties [odb::dbInst_create $block $tie_master ${cluster}_tie_$index]
  }
  foreach inst [concat $members $ties] {
    $inst setLocation [dbu [expr {$x - [um [[$inst getMaster] getWidth]] / 2}]] [dbu $y]
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }

  # tie every input to a tie cell of the cluster, no cell split over two
  set tie_index -1
  set loads $::env(SPARE_TIE_FANOUT)
  foreach inst $members {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
    if {$loads + [llength $inputs] > $::env(SPARE_TIE_FANOUT)} {
      incr tie_index
      set tie [lindex $ties $tie_index]
      if {$tie eq ""} {
        utl::error FLW 932 "$cluster needs more than $ties_per_cluster tie cells"
      }
      set net [odb::dbNet_create $block ${cluster}_low_$tie_index]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      lappend tie_nets $net
      set loads 0
    }
    foreach iterm $inputs {
      $iterm connect $net
      incr loads
    }
  }

  # drop tie cells that the mix did not need
  foreach tie [lrange $ties [expr {$tie_index + 1}] end] {
    set spares [lsearch -all -inline -not -exact $spares $tie]
    odb::dbInst_destroy $tie
  }
  incr number
}

# Place the spares on the freed sites, every other cell held where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $spares $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
    puts "eco-spare: $name moved"
    incr moved
  }
}
if {$moved} {
  utl::error FLW 933 "$moved cells of the start layout moved"
}

# mark the spares so that no later step resizes, removes or moves them
set spare_area 0.0
foreach net $tie_nets {
  $net setDoNotTouch 1
}
foreach inst $spares {
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
  set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
puts [format "eco-spare: %d spare and tie cells in %d clusters, %.1f um2, %.2f%% of the logic area, on %d tie nets" \
  [llength $spares] $number $spare_area [expr {100 * $spare_area / $logic_area}] [llength $tie_nets]]

# route the tie nets, fill the rows again and time the result
route_again $tie_nets
extract_all 7_spare_routed
report_state after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
