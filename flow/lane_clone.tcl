# Lane register cloning

set block [ord::get_db_block]
set db [ord::get_db]
set limit $::env(LANE_MAX_FANOUT)
set scan_en [[$block findBTerm scan_en] getNet]
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]

# The next flop's scan input joins each output net when the chains are stitched,
# so leave room for it.
set share [expr {$limit - 1}]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# leaf loads behind buffers and inverters, each with the number of inversions mod 2
proc tree_leaves {net parity leaves_name cells_name} {
  upvar $leaves_name leaves $cells_name cells
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set out [output_iterm $inst]
    if {[regexp {^(BUF|INV|HB)} $master] && $out ne "NULL" && [$out getNet] ne "NULL"
        && [[$out getNet] getBTermCount] == 0} {
      lappend cells $inst
      tree_leaves [$out getNet] [expr {$parity ^ [string match INV* $master]}] leaves cells
    } else {
      lappend leaves [list $iterm $parity]
    }
  }
}

# split loads into groups of at most share by halving the wider spread at the median
proc split_loads {loads share} {
  if {[llength $loads] <= $share} { return [list $loads] }
  set points [lmap iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    list $x $y $iterm
  }]
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted [lmap p [lsort -integer -index $axis $points] {lindex $p 2}]
  set groups [expr {int(ceil(double([llength $loads]) / $share))}]
  set half [expr {int(ceil($groups / 2.0)) * $share}]
  if {$half >= [llength $sorted]} {
    set half [expr {[llength $sorted] / 2}]
  }
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $share] \
    [split_loads [lrange $sorted $half end] $share]
}

proc centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr sx $x
    incr sy $y
  }
  list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

proc worst_through {insts} {
  set pins [lmap inst $insts {get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"}]
  set path [lindex [find_timing_paths -through $pins -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} { return "none" }
  format "%.1f ps" [get_property $path slack]
}

# find the registers by name and master, and time them as placed
set registers {}
foreach inst [$block getInsts] {
  if {[regexp $::env(LANE_CLONE_REGISTERS) [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  utl::error FLW 904 "no lane register matches $::env(LANE_CLONE_REGISTERS)"
}
estimate_parasitics -placement
puts "clone: before, worst slack through [llength $registers] lane registers [worst_through $registers]"

# Give each register and clone at most share loads on its own net, with no buffer tree
# between. Loads that saw the register inverted get clones that store the complement,
# loaded through one inverter on D.
set made 0
foreach reg [lsort -dictionary $registers] {
  set name [$reg getName]
  set net [[output_iterm $reg] getNet]
  set leaves {}
  set cells {}
  tree_leaves $net 0 leaves cells
  set plain [lmap leaf $leaves { if {[lindex $leaf 1]} continue; lindex $leaf 0 }]
  set inverted [lmap leaf $leaves { if {![lindex $leaf 1]} continue; lindex $leaf 0 }]
  puts "clone: $name drives [llength $leaves] loads through [llength $cells] buffers and inverters"
  if {[llength $leaves] <= $share} continue

  # take the tree out
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  foreach inst $cells {
    set tree_net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    if {$tree_net ne "NULL" && $tree_net ne $net} { odb::dbNet_destroy $tree_net }
  }

  set d_net [[$reg findITerm D] getNet]
  set d_inverted NULL
  set groups {}
  foreach group [split_loads $plain $share] {
    if {[llength $group]} { lappend groups [list 0 $group] }
  }
  foreach group [split_loads $inverted $share] {
    if {[llength $group]} { lappend groups [list 1 $group] }
  }

  set index 0
  foreach entry $groups {
    lassign $entry flip group
    if {$index == 0} {
      set target $reg
      set target_net $net
    } else {
      set target [odb::dbInst_create $block [$reg getMaster] "${name}_clone$index"]
      [$target findITerm CLK] connect [[$reg findITerm CLK] getNet]
      [$target findITerm SE] connect $scan_en
      set target_net [odb::dbNet_create $block "[$net getName]_clone$index"]
      [output_iterm $target] connect $target_net
      lappend registers $target
      incr made
    }
    if {$flip} {
      if {$d_inverted eq "NULL"} {
        set inverter [odb::dbInst_create $block $inverter_master "${name}_d_inverter"]
        set d_inverted [odb::dbNet_create $block "[$d_net getName]_inverted"]
        [$inverter findITerm A] connect $d_net
        [$inverter findITerm Y] connect $d_inverted
        lassign [$reg getLocation] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
      }
      set d_source $d_inverted
    } else {
      set d_source $d_net
    }
    set d_pin [$target findITerm D]
    if {[$d_pin getNet] ne $d_source} {
      if {[$d_pin getNet] ne "NULL"} { $d_pin disconnect }
      $d_pin connect $d_source
    }
    foreach iterm $group {
      $iterm connect $target_net
    }
    lassign [centroid $group] x y
    $target setLocation $x $y
    $target setPlacementStatus PLACED
    incr index
  }
  puts "clone: $name now [llength $groups] registers, [llength $inverted] loads on complement copies"
}

global_connect
estimate_parasitics -placement
puts "clone: after, $made clones, worst slack through the lane registers [worst_through $registers]"
