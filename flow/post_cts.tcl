# After the clock tree

set block [ord::get_db_block]
set db [ord::get_db]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# the net at the head of a clock subtree: up through the tree's buffers and inverters
proc subtree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Hang each SRAM clock pin on the register tree from a strong leaf buffer of its own. Feed it
# from the net one level above the leaf of the nearest register in the subtree that the pin left,
# so that its own buffer stands in for the leaf buffer and the SRAM is clocked with the registers.
set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
foreach entry $::dmt_sram_clocks {
  lassign $entry inst_name root_name
  set sram [$block findInst $inst_name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] ok px py
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best ne "NULL" && $distance >= $best_distance} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {[[subtree_root $clock_net] getName] ne $root_name} continue
    set best $clock_net
    set best_distance $distance
  }
  if {$best eq "NULL"} {
    utl::error FLW 909 "no register on $root_name near $inst_name"
  }
  set leaf_driver NULL
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  if {$leaf_driver ne "NULL" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
    set best [[$leaf_driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $leaf_master "${inst_name}_clock_buffer"]
  set leaf [odb::dbNet_create $block "${inst_name}_clock"]
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts "cts: $inst_name clocked from [$best getName] through its own buffer"
}
global_connect

# Time port budgets against the built tree in both modes. In shift both clocks come from the
# tester in phase, so the ring-to-core paths get a hold check there that func drops.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(DMT_SDC_PATH)
read_sdc -mode shift $::env(DMT_SHIFT_SDC_PATH)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
source $::env(DMT_FLOW_DIR)/repair_limits.tcl
source $::env(DMT_FLOW_DIR)/clock_balance.tcl

# The trunk runs from each clock pin through single-load buffers to the first branch:
# route it on M6 and M7 at double width and spacing.
foreach port {clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  set trunk {}
  while {$net ne "NULL"} {
    lappend trunk $net
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[output_iterm $inst] getNet]
  }
  foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  set_net_routing -layers M6-M7 [get_nets [lmap net $trunk {$net getName}]]
  puts "cts: $port trunk of [llength $trunk] nets on M6-M7 at double width and spacing"
}

# list the hold ends under the margin before repair
source $::env(DMT_FLOW_DIR)/hold_report.tcl
estimate_parasitics -placement
report_hold_ends cts $::env(HOLD_SLACK_MARGIN)

# repair limits, setup and hold over both modes, then legalize
repair_design_helper
repair_timing_helper
source $::env(DMT_FLOW_DIR)/repair_scan_enable.tcl
detailed_placement
estimate_parasitics -placement
report_clock_skew
puts [format "cts: hold WNS %.1f ps over both modes, %d hold ends missed" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
