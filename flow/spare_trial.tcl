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

source $::env(DMT_FLOW_DIR)/eco_wiring.tcl

# time both modes at both corners on the extracted wires
source $::env(DMT_FLOW_DIR)/eco_common.tcl
time_routed_design 7_trial_start
design_slack spare-trial before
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
lassign [route_touched spare-trial $touched $drc_report] route_seconds markers
foreach object [concat [list $first $second] $tie_nets] {
  $object setDoNotTouch 1
}

# compare every cell with its state before the route
set changed [changed_cells spare-trial $cells_before [cell_state]]

# check that each touched net is whole
set opens [open_nets spare-trial $touched]
set pair_pins [list [pin_name $first_input] [pin_name [$first findITerm Y]] [pin_name $second_input] \
  [pin_name [$second findITerm Y]] [pin_name $load]]
puts "spare-trial: pins [join $pair_pins {, }]: [expr {$opens ? {not all reached} : {all reached}}]"

# time the result on the extracted wires
extract_all 7_trial_routed
design_slack spare-trial after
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
