# Procedures of the power recovery ECO

# the threshold voltage of a master: L, R or SL
proc master_vt {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { return $vt }
  return ""
}

# Whether no input pin of one master has more capacitance than that of another. Some cells
# load their inputs more at a smaller drive (XOR2x1 1.39 fF against 0.90 fF at XOR2x2), which
# would slow the paths through their drivers' other loads, so such changes are not made.
proc lighter_inputs {other master} {
  global input_caps
  set key "$other $master"
  if {![info exists input_caps($key)]} {
    set lighter 1
    foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
      if {[get_property $pin direction] ne "input"} continue
      set name [get_name $pin]
      set other_pin [lindex [get_lib_pins */$other/$name] 0]
      if {$other_pin eq "" || [get_property $other_pin capacitance] > [get_property $pin capacitance]} {
        set lighter 0
      }
    }
    set input_caps($key) $lighter
  }
  return $input_caps($key)
}

# the master of the same cell at another threshold voltage, or "" where the kit has none
proc vt_master {master vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt" other
  if {[[ord::get_db] findMaster $other] eq "NULL" || ![lighter_inputs $other $master]} { return "" }
  return $other
}

# Masters of one footprint differ only in threshold voltage.
proc same_footprint {first second} {
  expr {[regsub {_(SL|L|R)$} $first ""] eq [regsub {_(SL|L|R)$} $second ""]}
}

proc is_sequential {master} {
  regexp {^(SDF|DFF|DH|DL|ICG|ASYNC)} $master
}

# instances on the clock paths, from the clock ports through buffers, inverters and clock gates
# up to the registers and SRAMs
proc clock_drivers {} {
  set block [ord::get_db_block]
  set drivers {}
  set nets {}
  foreach port {clk ring_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG|CKINV)} $master] || [dict exists $drivers [$inst getName]]} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      dict set drivers [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $drivers
}

# Combinational standard cells at one threshold voltage, leakiest first. The clock tree, the
# registers and the port buffers keep their cells.
proc logic_cells {vt} {
  set clock [clock_drivers]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[master_vt $master] ne $vt || [[$inst getMaster] getType] ne "CORE"} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [is_sequential $master]} continue
    set name [$inst getName]
    if {[dict exists $clock $name] || [$inst isDoNotTouch] || [regexp {^(input|output)[0-9]+$} $name]} continue
    lappend cells [list $name [lindex [sta::instance_power [sta::find_instance $name] $::slow_scene] 2]]
  }
  lmap entry [lsort -real -decreasing -index 1 $cells] { lindex $entry 0 }
}

# worst setup slack in ps over the paths through a cell's outputs, in every scene
proc slack_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# the database's name of an instance that the timer names, with its brackets escaped
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc set_master {name master} {
  replace_cell [get_cells $name] [get_lib_cells */$master]
}

# Take back changes on the paths that fall under the setup margin, along each path until its end
# keeps the margin, and again until no path fails or none of their cells was changed. Returns
# the names taken back.
proc undo_on_failing_paths {changes} {
  set undone {}
  for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $::setup_margin -group_path_count 100000 \
      -endpoint_path_count 1]
    set count 0
    foreach path $paths {
      set end [get_property $path endpoint]
      foreach point [get_property $path points] {
        if {[get_property $end slack_max] >= $::setup_margin} break
        set name [db_name [get_full_name [get_cells -of_objects [get_property $point pin]]]]
        if {![dict exists $changes $name]} continue
        set_master $name [dict get $changes $name]
        dict unset changes $name
        lappend undone $name
        incr count
      }
    }
    if {$count == 0} break
  }
  return $undone
}

# Swap every candidate whose slack is at least the threshold, then take back those on failing
# paths. Returns the candidates still at the first threshold voltage.
proc bulk_swap {candidates from to threshold} {
  set block [ord::get_db_block]
  set changes {}
  set rest {}
  foreach name $candidates {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set other [vt_master $master $to]
    if {$other eq ""} continue
    if {[slack_through $inst] < $threshold} {
      lappend rest $name
      continue
    }
    set_master $name $other
    dict set changes $name $master
  }
  set undone [undo_on_failing_paths $changes]
  dict for {name master} $changes {
    if {[lsearch -exact $undone $name] < 0 && ![dict exists $::changed_masters $name]} {
      dict set ::changed_masters $name $master
    }
  }
  puts [format "eco-power: vt %s to %s at %g ps and more: %d swapped, %d taken back, setup WNS %.1f ps" $from $to \
    $threshold [dict size $changes] [llength $undone] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  concat $rest $undone
}

# Swap the remaining candidates one at a time, each kept only if its own paths keep the margin.
proc single_swap {candidates from to} {
  set block [ord::get_db_block]
  set rest {}
  set kept 0
  foreach name $candidates {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set other [vt_master $master $to]
    if {$other eq "" || [slack_through $inst] < $::setup_margin + 1.0} {
      lappend rest $name
      continue
    }
    set_master $name $other
    if {[slack_through $inst] < $::setup_margin} {
      set_master $name $master
      lappend rest $name
    } else {
      if {![dict exists $::changed_masters $name]} { dict set ::changed_masters $name $master }
      incr kept
    }
  }
  puts [format "eco-power: vt %s to %s one at a time: %d swapped, setup WNS %.1f ps" $from $to $kept \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  return $rest
}

# Registers at one threshold voltage, leakiest first. The reset synchronizers and the lockup
# latch keep their cells.
proc register_cells {vt} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[master_vt $master] ne $vt || ![string match SDFH* $master] || [$inst isDoNotTouch]} continue
    set name [$inst getName]
    lappend cells [list $name [lindex [sta::instance_power [sta::find_instance $name] $::slow_scene] 2]]
  }
  lmap entry [lsort -real -decreasing -index 1 $cells] { lindex $entry 0 }
}

# worst setup and hold slack in ps at a register's data and scan inputs
proc input_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach pin {D SI} {
    set sta_pin [get_pins "[$inst getName]/$pin"]
    set slack [get_property $sta_pin slack_max]
    if {[string is double -strict $slack]} { set setup [expr {min($setup, $slack)}] }
    set slack [get_property $sta_pin slack_min]
    if {[string is double -strict $slack]} { set hold [expr {min($hold, $slack)}] }
  }
  list $setup $hold
}

# Swap registers one at a time. A register is kept at the new threshold voltage where the paths
# from it keep the setup margin and its own inputs keep the setup margin and the hold margin,
# or the hold slack that they had where that was less.
proc register_swap {candidates from to} {
  set block [ord::get_db_block]
  set kept 0
  foreach name $candidates {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set other [vt_master $master $to]
    if {$other eq "" || [slack_through $inst] < $::setup_margin + 1.0} continue
    lassign [input_slacks $inst] setup hold
    if {$setup < $::setup_margin + 1.0} continue
    set_master $name $other
    lassign [input_slacks $inst] new_setup new_hold
    if {[slack_through $inst] < $::setup_margin || $new_setup < $::setup_margin
        || $new_hold < min($hold, $::hold_margin)} {
      set_master $name $master
    } else {
      if {![dict exists $::changed_masters $name]} { dict set ::changed_masters $name $master }
      incr kept
    }
  }
  puts [format "eco-power: registers %s to %s: %d swapped, setup WNS %.1f ps" $from $to $kept \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# the smaller drives of a cell that the flow may use, smallest first
proc smaller_masters {master} {
  if {![regexp {^(.*)x([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> family drive suffix]} { return {} }
  set masters {}
  for {set size 1} {$size < $drive} {incr size} {
    set other "${family}x${size}$suffix"
    if {[[ord::get_db] findMaster $other] ne "NULL" && [lighter_inputs $other $master]} { lappend masters $other }
  }
  return $masters
}

# Downsize combinational cells of drive 2 and more: in bulk where the slack is ample, checked
# on every failing path, then one at a time. Hold buffers, the clock tree and port buffers
# keep their size. Returns the names of the resized cells.
proc downsize_cells {} {
  set block [ord::get_db_block]
  set clock [clock_drivers]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || [is_sequential $master]} continue
    if {![llength [smaller_masters $master]]} continue
    set name [$inst getName]
    if {[dict exists $clock $name] || [$inst isDoNotTouch] || [regexp {^(input|output)[0-9]+$|^hold} $name]} continue
    lappend candidates $name
  }
  set resized {}
  foreach threshold {150 100 70 50 35 25} {
    set changes {}
    set rest {}
    foreach name $candidates {
      set inst [$block findInst $name]
      if {[slack_through $inst] < $threshold} {
        lappend rest $name
        continue
      }
      set master [[$inst getMaster] getName]
      dict set changes $name $master
      set_master $name [lindex [smaller_masters $master] end]
    }
    set undone [undo_on_failing_paths $changes]
    foreach name $undone { dict unset changes $name }
    dict for {name master} $changes {
      if {![dict exists $::changed_masters $name]} { dict set ::changed_masters $name $master }
    }
    puts [format "eco-power: downsizing at %g ps and more: %d resized, %d taken back, setup WNS %.1f ps" $threshold \
      [expr {[dict size $changes] + [llength $undone]}] [llength $undone] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    set resized [concat $resized [dict keys $changes]]
    set candidates [concat $rest $undone]
  }
  set kept 0
  foreach name $candidates {
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    if {[slack_through $inst] < $::setup_margin + 1.0} continue
    set best $original
    foreach other [lreverse [smaller_masters $original]] {
      set_master $name $other
      if {[slack_through $inst] < $::setup_margin} break
      set best $other
    }
    set_master $name $best
    if {$best ne $original} {
      if {![dict exists $::changed_masters $name]} { dict set ::changed_masters $name $original }
      lappend resized $name
      incr kept
    }
  }
  puts [format "eco-power: downsizing one at a time: %d resized, setup WNS %.1f ps" $kept \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  return $resized
}

proc dict_value {values key default} {
  if {[dict exists $values $key]} { return [dict get $values $key] }
  return $default
}

# the unit of an instance from its name
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)[.]} $name -> unit]} { return $unit }
  return top
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# the end pins behind a hold buffer, through the hold buffers after it
proc hold_ends {inst} {
  set ends {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match hold* [$load getName]]} {
      set ends [concat $ends [hold_ends $load]]
    } else {
      lappend ends $iterm
    }
  }
  return $ends
}

# where a hold buffer's signal comes from: a port, or the unit of the register or cell that
# drives it through buffers and inverters
proc hold_source {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getBTermCount] > 0} { return port }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return none }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return [unit_of [$driver getName]] }
    set net [[$driver findITerm A] getNet]
  }
  return top
}

# Print the hold buffers by the unit they come from, the unit they end in and the end pin kind.
proc report_hold_buffers {stage} {
  set groups {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set end [lindex [hold_ends $inst] 0]
    set pin [[$end getMTerm] getName]
    set kind [expr {$pin eq "SI" ? "scan" : ([[[$end getInst] getMaster] getType] eq "BLOCK" ? "sram" : "data")}]
    dict incr groups [list [hold_source $inst] [unit_of [[$end getInst] getName]] $kind]
    incr total
  }
  puts "eco-power: hold buffers $stage: $total"
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    puts [format "eco-power:   %-14s %-14s %-5s %5d" {*}$group $count]
  }
}

# Move the hold delay of nets that feed the decoder's registers from input ports ahead of
# their fanout: take out the hold buffers of their branches and pad the net after its input
# buffer until the worst end meets the hold margin. The ports' setup budgets leave room for it.
proc share_decoder_hold {} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "NULL" || ![regexp {^input[0-9]+$} [$driver getName]]} continue
    if {[unit_of [[[lindex [hold_ends $inst] 0] getInst] getName]] ne "u_decoder"} continue
    dict lappend roots [$driver getName] $inst
  }
  set removed {}
  dict for {driver heads} $roots {
    foreach head $heads {
      lappend removed {*}[lmap inst [hold_chain $head] { $inst getName }]
    }
  }
  if {[llength $removed]} { remove_buffers $removed }

  set added 0
  foreach driver [dict keys $roots] {
    for {set step 0} {$step < 6} {incr step} {
      set net [[[$block findInst $driver] findITerm Y] getNet]
      set worst 1e9
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_min]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
      }
      if {$worst >= $::hold_margin} break
      insert_buffer -net [get_nets [$net getName]] -buffer_cell [get_lib_cells */BUFx2_ASAP7_75t_R] \
        -buffer_name hold_shared -net_name hold_shared_net
      incr added
    }
  }
  puts [format "eco-power: decoder inputs: %d nets, %d branch hold buffers taken out, %d shared ones added" \
    [dict size $roots] [llength $removed] $added]
  return [llength $removed]
}

# a hold buffer and the hold buffers after it
proc hold_chain {inst} {
  set chain [list $inst]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match hold* [[$iterm getInst] getName]]} {
      lappend chain {*}[hold_chain [$iterm getInst]]
    }
  }
  return $chain
}

# Take out the hold buffers whose ends keep the hold margin without them, by the early
# arrival each one adds. Hold repair then pads any end that this leaves short.
proc remove_spare_hold_buffers {} {
  set spare {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} continue
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {[get_property $output slack_min] - $delay >= $::hold_margin + 1.0} { lappend spare $name }
  }
  if {[llength $spare]} { remove_buffers $spare }
  puts "eco-power: [llength $spare] hold buffers keep the margin without them and are taken out"
  return [llength $spare]
}

# Print the timing, the cells by threshold voltage with their leakage, the cells of drive 2
# and more, and the hold buffers.
proc report_power_state {stage} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set counts {}
  set leakage {}
  set strong 0
  set holds 0
  set area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    set vt [master_vt $name]
    dict incr counts $vt
    dict set leakage $vt [expr {[dict_value $leakage $vt 0.0] + \
      [lindex [sta::instance_power [sta::find_instance [$inst getName]] $::slow_scene] 2]}]
    if {[regexp {x([0-9]+)_ASAP7} $name -> drive] && $drive >= 2} { incr strong }
    if {[string match hold* [$inst getName]]} { incr holds }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
  }
  puts [format "eco-power: %s: setup WNS %.1f ps, hold WNS %.1f ps, %d cells, %.1f um2" $stage $setup $hold \
    $cells $area]
  puts [format "eco-power: %s: SLVT %d, LVT %d, RVT %d cells, SLVT share %.2f%%" $stage [dict_value $counts SL 0] \
    [dict_value $counts L 0] [dict_value $counts R 0] [expr {100.0 * [dict_value $counts SL 0] / $cells}]]
  puts [format "eco-power: %s: leakage at SS SLVT %.3f, LVT %.3f, RVT %.3f mW; %d cells of drive 2 and more, %d hold buffers" \
    $stage [expr {[dict_value $leakage SL 0] * 1e3}] [expr {[dict_value $leakage L 0] * 1e3}] \
    [expr {[dict_value $leakage R 0] * 1e3}] $strong $holds]
}

# every instance with its master and place
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Legalize the cells that are new or resized since a snapshot, with every other cell locked,
# and route again each net at a new, moved or resized cell in the incremental global routing
# that is open. A threshold swap keeps the footprint and the
# pins, so its nets keep their wires.
proc legalize_and_route {snapshot} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $snapshot $name] master location
    if {$location eq [$inst getLocation] && [same_footprint $master [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name]} {
      lassign [dict get $snapshot $name] master location
      if {$location eq [$inst getLocation] && [same_footprint $master [[$inst getMaster] getName]]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
  }
  puts "eco-power: [dict size $changed] nets to route again"
  route_again [dict values $changed]
}
