# Spare inverter pair trial

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DMT_TRIAL_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set prefix $::env(SPARE_PREFIX)
set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
file delete -force $drc_report

proc um {value} {
  expr {double($value) / $::dbu}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {iterm} {
  set box [$iterm getBBox]
  list [um [$box xCenter]] [um [$box yCenter]]
}

proc distance {first second} {
  lassign $first ax ay
  lassign $second bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# find the worst slack in ps through a pin in one scene, or "" where no path is timed
proc scene_slack {iterm scene delay} {
  set worst ""
  set pin [get_pins [pin_name $iterm]]
  foreach end [find_timing_paths -through $pin -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc format_slack {slack} {
  if {$slack eq ""} { return "untimed" }
  format "%.1f ps" $slack
}

proc design_slack {stage} {
  puts [format "spare-trial: %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# record every instance's master, place and status
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

# time both modes at both corners on the extracted wires
source $::env(DMT_FLOW_DIR)/eco_common.tcl
time_routed_design 7_trial_start
design_slack before
set cells_before [cell_state]

# Collect the nets of the clocks, scan enable and resets from their ports, through buffers,
# inverters, clock gates and the reset synchronizers' flops.
set control {}
set queue {}
foreach port {clk ring_clk scan_en rst_n ring_rst_n} {
  lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $control [$net getName]]} continue
  dict set control [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB|CKINV|ICG|DFFASR)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
puts "spare-trial: [dict size $control] clock, scan enable and reset nets left out"

# bin the logic cells by place
set bin_um 5.0
set bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match $prefix* [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend bins [expr {int([um [$box xCenter]] / $bin_um)}],[expr {int([um [$box yCenter]] / $bin_um)}] $inst
}

# Pair every unused inverter pair with the logic input pins within reach of both its inputs,
# nearest first.
set reach_um 4.0
set tie_cell $::env(SPARE_TIE_CELL)
set candidates {}
set clusters 0
set first_names [lmap inst [$block getInsts] {
  if {![string match ${prefix}c*_inv_0 [$inst getName]]} continue
  $inst getName
}]
foreach first_name [lsort $first_names] {
  set first [$block findInst $first_name]
  set cluster [string range $first_name 0 end-6]
  set second [$block findInst ${cluster}_inv_1]
  if {$second eq "NULL"} continue
  set pair_free 1
  foreach inst [list $first $second] {
    set input [$inst findITerm A]
    set tie [$input getNet]
    set driver ""
    if {$tie ne "NULL"} {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
      }
    }
    if {![string match ${tie_cell}* $driver] || [[$inst findITerm Y] getNet] ne "NULL"} { set pair_free 0 }
  }
  if {!$pair_free} continue
  incr clusters
  set first_at [centre [$first findITerm A]]
  set second_at [centre [$second findITerm A]]
  lassign $first_at x y
  set column [expr {int($x / $bin_um)}]
  set row [expr {int($y / $bin_um)}]
  for {set bx [expr {$column - 1}]} {$bx <= $column + 1} {incr bx} {
    for {set by [expr {$row - 1}]} {$by <= $row + 1} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach inst [dict get $bins $bx,$by] {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
          set at [centre $iterm]
          set far [expr {max([distance $at $first_at], [distance $at $second_at])}]
          if {$far <= $reach_um} {
            lappend candidates [list $far [pin_name $iterm] $cluster]
          }
        }
      }
    }
  }
}
set candidates [lsort -real -index 0 [lsort -index 1 $candidates]]
puts "spare-trial: [llength $candidates] input pins within $reach_um um of both inverters of one of $clusters free pairs"

# Take the first candidate whose net has one driver, no port and no exception, and ample slack
# through it: setup at the slow corner and hold at the fast one, in both modes.
set setup_floor 200.0
set hold_floor 50.0
set scenes {slow max fast min shift_slow max shift_fast min}
set rejected {}
set choice {}
foreach candidate $candidates {
  lassign $candidate far load_name cluster
  lassign [split $load_name /] inst_name pin
  set load [[$block findInst $inst_name] findITerm $pin]
  set net [$load getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[dict exists $control [$net getName]] || [regexp -nocase {clk|clock|rst|reset|scan_en} [$net getName]]} {
    set reason control
  } elseif {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [string match $prefix* [$net getName]]} {
    set reason exception
  } elseif {[llength [$net getBTerms]] || [llength $drivers] != 1} {
    set reason drivers
  } elseif {[[[[lindex $drivers 0] getInst] getMaster] getType] ne "CORE" || [get_property [get_pins [pin_name $load]] clocks] ne ""} {
    set reason control
  } else {
    set reason ""
    foreach {scene delay} $scenes {
      set floor [expr {$delay eq "max" ? $setup_floor : $hold_floor}]
      foreach iterm [list [lindex $drivers 0] $load] {
        set slack [scene_slack $iterm $scene $delay]
        if {$slack eq "" || $slack <= $floor} { set reason slack }
      }
    }
  }
  if {$reason ne ""} {
    dict incr rejected $reason
    continue
  }
  set choice [list $net [lindex $drivers 0] $load $cluster $far]
  break
}
puts "spare-trial: candidates passed over: [join [lmap {reason count} $rejected {string cat "$count for $reason"}] {, }]"
if {$choice eq ""} {
  utl::error FLW 941 "no net within $reach_um um of a free inverter pair has the slack asked for"
}
lassign $choice net driver load cluster far
set first [$block findInst ${cluster}_inv_0]
set second [$block findInst ${cluster}_inv_1]
puts [format "spare-trial: net %s, driver %s, %d loads, load pin %s cut off" [$net getName] [pin_name $driver] \
  [expr {[$net getITermCount] - 1}] [pin_name $load]]
puts [format "spare-trial: spares %s and %s, their inputs at most %.2f um from the load pin" \
  [$first getName] [$second getName] $far]
set before {}
foreach {scene delay} $scenes {
  dict set before $scene [list [scene_slack $driver $scene $delay] [scene_slack $load $scene $delay]]
}

# Clear dont_touch on the pair and its tie nets, since the database refuses to rewire them
# otherwise, and mark them again after the route.
global_route -start_incremental
set first_input [$first findITerm A]
set second_input [$second findITerm A]
set tie_nets [lsort -unique [list [$first_input getNet] [$second_input getNet]]]
foreach object [concat [list $first $second] $tie_nets] {
  $object setDoNotTouch 0
}
puts "spare-trial: dont_touch cleared on [$first getName], [$second getName] and [join [lmap tie $tie_nets {$tie getName}] {, }]"

# put the pair between the net and the load pin
set middle_name ${cluster}_pair_0
set output_name ${cluster}_pair_1
foreach name [list $middle_name $output_name] {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 942 "net $name is in the database already"
  }
}
$load disconnect
$first_input disconnect
$second_input disconnect
$first_input connect $net
set middle [odb::dbNet_create $block $middle_name]
[$first findITerm Y] connect $middle
$second_input connect $middle
set output [odb::dbNet_create $block $output_name]
[$second findITerm Y] connect $output
$load connect $output
puts "spare-trial: [pin_name $driver] -> [pin_name $first_input], [pin_name [$first findITerm Y]] -> $middle_name ->\
  [pin_name $second_input], [pin_name [$second findITerm Y]] -> $output_name -> [pin_name $load]"

# Route the touched nets again without refilling the rows, so that no cell changes.
set touched [concat [list $net $middle $output] $tie_nets]
foreach touched_net $touched {
  set wire [$touched_net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set start [clock milliseconds]
detailed_route {*}$route_args
set route_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {![file exists $drc_report]} {
  utl::error FLW 943 "the router wrote no report of its markers"
}
set markers 0
set stream [open $drc_report]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $stream
puts [format "spare-trial: detailed route %.1f s, %d router markers" $route_seconds $markers]
foreach object [concat [list $first $second] $tie_nets] {
  $object setDoNotTouch 1
}

# compare every cell with its state before the route
set cells_after [cell_state]
set changed 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    puts "spare-trial: $name removed"
    incr changed
  } elseif {[dict get $cells_after $name] ne $state} {
    puts "spare-trial: $name changed from {$state} to {[dict get $cells_after $name]}"
    incr changed
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    puts "spare-trial: $name added"
    incr changed
  }
}
puts "spare-trial: [dict size $cells_after] cells, $changed added, removed, moved or changed"

# find the piece of a shape
proc root {name i} {
  upvar 1 $name parent
  while {$parent($i) != $i} { set i $parent($i) }
  return $i
}

# Check that the wire of each touched net reaches every pin of it in one piece: wire shapes join
# where they touch on one layer, a via joins its layers, and a pin joins the shapes on it.
proc net_pieces {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set boxes [lmap box [$via getBoxes] {
          if {[[$box getTechLayer] getType] ne "ROUTING"} continue
          set box
        }]
        set lx [tcl::mathfunc::min {*}[lmap box [$via getBoxes] {$box xMin}]]
        set ly [tcl::mathfunc::min {*}[lmap box [$via getBoxes] {$box yMin}]]
        set dx [expr {[$shape xMin] - $lx}]
        set dy [expr {[$shape yMin] - $ly}]
        set group [llength $shapes]
        foreach box $boxes {
          lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] $group]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] ""]
      }
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set index [llength $shapes]
    lappend pins [list [pin_name $iterm] $index]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin$index]
    }
  }

  # join by union of touching shapes
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] layer alx aly aux auy agroup
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] other blx bly bux buy bgroup
      set joined [expr {$agroup ne "" && $agroup eq $bgroup}]
      if {!$joined && $layer eq $other && $alx <= $bux && $blx <= $aux && $aly <= $buy && $bly <= $auy} {
        set joined 1
      }
      if {$joined} { set parent([root parent $i]) [root parent $j] }
    }
  }

  # count the pins that share no piece with the wire
  set wire_roots {}
  for {set i 0} {$i < $count} {incr i} {
    if {![string match pin* [lindex $shapes $i 5]]} { dict set wire_roots [root parent $i] 1 }
  }
  set unreached {}
  set roots {}
  foreach entry $pins {
    lassign $entry name index
    set top [root parent $index]
    if {![dict exists $wire_roots $top]} { lappend unreached $name }
    dict set roots $top 1
  }
  list [expr {$wire ne "NULL"}] [llength $pins] [dict size $roots] [dict size $wire_roots] $unreached
}

set opens 0
foreach touched_net $touched {
  lassign [net_pieces $touched_net] routed pins pieces wire_pieces unreached
  set whole [expr {$routed && $pieces == 1 && $wire_pieces == 1 && [llength $unreached] == 0}]
  puts [format "spare-trial: net %s: %s, %d pins, %d unreached%s, %s: %s" [$touched_net getName] \
    [expr {$routed ? "routed" : "no wire"}] $pins [llength $unreached] \
    [expr {[llength $unreached] ? " ([join $unreached {, }])" : ""}] \
    [expr {$wire_pieces == 1 ? "one piece of wire" : "$wire_pieces pieces of wire"}] [expr {$whole ? "whole" : "OPEN"}]]
  if {!$whole} { incr opens }
}
set pair_pins [list [pin_name $first_input] [pin_name [$first findITerm Y]] [pin_name $second_input] \
  [pin_name [$second findITerm Y]] [pin_name $load]]
puts "spare-trial: pins [join $pair_pins {, }]: [expr {$opens ? {not all reached} : {all reached}}]"

# time the result on the extracted wires
extract_all 7_trial_routed
design_slack after
foreach {scene delay} $scenes {
  lassign [dict get $before $scene] driver_before load_before
  puts [format "spare-trial: %s slack at %s: through %s %s before, %s after; through %s %s before, %s after" \
    [expr {$delay eq "max" ? "setup" : "hold"}] $scene [pin_name $driver] [format_slack $driver_before] \
    [format_slack [scene_slack $driver $scene $delay]] [pin_name $load] [format_slack $load_before] \
    [format_slack [scene_slack $load $scene $delay]]]
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

if {$changed || $opens || $markers} {
  utl::error FLW 944 "the trial changed $changed cells, left $opens touched nets open and $markers router markers"
}
