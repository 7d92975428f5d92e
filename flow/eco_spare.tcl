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

source $::env(DMT_FLOW_DIR)/spare_clusters.tcl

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

# the cluster's mix, its sites and the logic area
set mix [spare_mix $block $db]
set tie_master [dict get $mix tie_master]
set ties_per_cluster [dict get $mix ties]
lassign [spare_sites $block $::env(MACRO_PLACE_HALO) eco-spare] sites logic_area
set core_ly [um [[$block getCoreArea] yMin]]

# Take out whole runs of fill, nearest first, until they hold twice the cluster's width and one
# of them the widest cell; the spares then land in those sites alone. Runs within 4 um of rows.
set needed [expr {2.0 * ([dict get $mix width] + $ties_per_cluster * [um [$tie_master getWidth]])}]
set widest [dict get $mix widest]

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
lassign [spare_add_clusters $block $sites $mix eco-spare] spares tie_nets number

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

spare_hold $block $spares $tie_nets $number $logic_area eco-spare

# route the tie nets, fill the rows again and time the result
route_again $tie_nets
extract_all 7_spare_routed
report_state after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
