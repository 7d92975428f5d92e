# Floorplan and scan check

proc flow_setting {name} {
  set stream [open [file join $::root flow config.mk]]
  set text [read $stream]
  close $stream
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)$" $text -> value]} {
    error "flow/config.mk sets no $name"
  }
  while {[regexp {\$\((\w+)\)} $value reference inner]} {
    set value [string map [list $reference [flow_setting $inner]] $value]
  }
  string trim $value
}

proc fail {text} {
  lappend ::failures $text
  puts "check: FAIL $text"
}

proc pass {text} {
  puts "check: ok   $text"
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc output_net {inst} {
  set out [output_iterm $inst]
  if {$out eq "NULL"} { return NULL }
  $out getNet
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan inputs, lockup inputs and scan outputs reached from a net through buffers
proc scan_successors {net} {
  set found {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      if {[dict exists $seen $current]} continue
      dict set seen $current 1
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend found [list cell $inst]
        } elseif {[cell_family $master] eq $::lockup_family && $pin eq "D"} {
          lappend found [list lockup $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [output_net $inst] ne "NULL"} {
          lappend next [output_net $inst]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# flops whose D input a net reaches through buffers and inverters
proc data_loads {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      if {$current eq "NULL"} continue
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [output_net $inst]
        }
      }
    }
    set frontier $next
  }
  lsort -unique $found
}

set root [file normalize [file join [file dirname [info script]] ..]]
set failures {}
set def $::env(CHECK_DEF)
set netlist $::env(CHECK_NETLIST)
puts "check: $def against flow/config.mk and $netlist"

# settings of the flow
foreach {name expected} {MAX_ROUTING_LAYER M7 CORE_UTILIZATION_TARGET 53 CORE_ASPECT 1.6 SCAN_CHAINS 8 LANE_MAX_FANOUT 16} {
  if {[flow_setting $name] ne $expected} {
    fail "setting $name is [flow_setting $name], not $expected"
  } else {
    pass "setting $name = $expected"
  }
}
if {[flow_setting MIN_ROUTING_LAYER] ni {M1 M2}} {
  fail "setting MIN_ROUTING_LAYER is [flow_setting MIN_ROUTING_LAYER]"
}
set channel_min 10.0
set sliver_min 14.0
if {[flow_setting MACRO_CHANNEL_UM] < $channel_min + 2 || [flow_setting MACRO_SLIVER_UM] < $sliver_min} {
  fail "setting MACRO_CHANNEL_UM or MACRO_SLIVER_UM too small"
}
set lockup_cell [flow_setting SCAN_LOCKUP_CELL]

# repair may resize the lockup latch or move it to another threshold voltage
proc cell_family {master} {
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master ""
}
set lockup_family [cell_family $lockup_cell]
set sync_pattern [flow_setting SCAN_SYNC_FIRST_STAGE]
set halo_x [flow_setting MACRO_ROWS_HALO_X]
set stack_gap [flow_setting MACRO_STACK_GAP_UM]
set halo_y [flow_setting MACRO_ROWS_HALO_Y]

source [file join [file dirname [info script]] .. flow read_lefs.tcl]
read_def $def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# core shape and the utilization of the synthesized netlist
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.6) > 0.02} {
  fail [format "core %.2f x %.2f um has aspect %.3f, not 1.6 east-west" $core_width $core_height $aspect]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}
set stream [open $netlist]
set synth_area 0.0
set synth_cells 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s+\($} $line -> cell]} {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} continue
    set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr synth_cells
  }
}
close $stream
set utilization [expr {100.0 * $synth_area / ($core_width * $core_height)}]
if {!$synth_cells || $utilization < 52.0 || $utilization > 53.5} {
  fail [format "synthesized utilization %.1f%% of %d cells, not 53%%" $utilization $synth_cells]
} else {
  pass [format "synthesized utilization %.1f%% of %d cells and macros" $utilization $synth_cells]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "check: info placed utilization %.1f%% with taps, scan, clones and repair" \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# macros: orientation, facing, channels, slivers and abutment
set macros {}
set counts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
    dict incr counts [[$inst getMaster] getName]
  }
}
if {![dict exists $counts fakeram7_128x64] || [dict get $counts fakeram7_128x64] != 4
    || ![dict exists $counts fakeram_256x128] || [dict get $counts fakeram_256x128] != 2 || [llength $macros] != 6} {
  fail "macros are $counts, not four fakeram7_128x64 and two fakeram_256x128"
}

# the clear distance from one edge of a box to the next macro or the core edge
proc clearance {box side} {
  lassign $box x0 y0 x1 y1
  switch $side {
    west  { set gap [expr {$x0 - [$::core xMin]}] }
    east  { set gap [expr {[$::core xMax] - $x1}] }
    south { set gap [expr {$y0 - [$::core yMin]}] }
    north { set gap [expr {[$::core yMax] - $y1}] }
  }
  foreach other $::macros {
    set o [$other getBBox]
    set across_y [expr {[$o yMin] < $y1 && $y0 < [$o yMax]}]
    set across_x [expr {[$o xMin] < $x1 && $x0 < [$o xMax]}]
    switch $side {
      west  { if {$across_y && [$o xMax] <= $x0} { set gap [expr {min($gap, $x0 - [$o xMax])}] } }
      east  { if {$across_y && [$o xMin] >= $x1} { set gap [expr {min($gap, [$o xMin] - $x1)}] } }
      south { if {$across_x && [$o yMax] <= $y0} { set gap [expr {min($gap, $y0 - [$o yMax])}] } }
      north { if {$across_x && [$o yMin] >= $y1} { set gap [expr {min($gap, [$o yMin] - $y1)}] } }
    }
  }
  um $gap
}

set facing {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set b [$inst getBBox]
  set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$orient ni {R0 MX MY}} {
    fail "$name is turned $orient; only R0 and flips are allowed"
    continue
  }
  set pin_edge [expr {$orient eq "MY" ? "east" : "west"}]
  dict set facing $name $pin_edge
  set channel [clearance $box $pin_edge]
  if {$channel < $channel_min} {
    fail [format "%s faces %s across %.2f um, under %.0f um" $name $pin_edge $channel $channel_min]
  } else {
    pass [format "%s %s, pins face %s across %.2f um" $name $orient $pin_edge $channel]
  }
  # a gap that the halos cover holds no rows, so only a wider one must reach the sliver limit
  foreach side {west east south north} {
    if {$side eq $pin_edge} continue
    set gap [clearance $box $side]
    set halo [expr {$side in {west east} ? $halo_x : $halo_y}]
    if {$gap > 2 * $halo + 0.001 && $gap < $sliver_min} {
      fail [format "%s leaves a %.2f um sliver on its %s side" $name $gap $side]
    }
  }
}

# height store: a column in the 20-30% band, pins facing west
set column {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend column [list [[$inst getBBox] yMin] $inst]
  }
}
set column [lmap entry [lsort -integer -index 0 $column] {lindex $entry 1}]
set previous ""
foreach inst $column {
  set b [$inst getBBox]
  if {[dict get $facing [$inst getName]] ne "west"} {
    fail "[$inst getName] does not face west toward the decoder"
  }
  if {$previous ne ""} {
    set p [$previous getBBox]
    set gap [um [expr {[$b yMin] - [$p yMax]}]]
    if {[$p xMin] != [$b xMin] || $gap < 0 || $gap > $stack_gap + 0.001} {
      fail [format "%s is not stacked on %s in one column (gap %.2f um)" [$inst getName] [$previous getName] $gap]
    }
  }
  set previous $inst
}
if {[llength $column]} {
  set first_box [[lindex $column 0] getBBox]
  set centre [expr {([um [$first_box xMin]] + [um [$first_box xMax]]) / 2 - [um [$core xMin]]}]
  set share [expr {$centre / $core_width}]
  if {$share < 0.20 || $share > 0.30} {
    fail [format "height store column centre at %.0f%% of the width, not in 20-30%%" [expr {100 * $share}]]
  } else {
    pass [format "height store column at %.0f%% of the width" [expr {100 * $share}]]
  }
}

# boundary store: back to back at the north edge, facing west and east, in the east quarter
set pair {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend pair [list [[$inst getBBox] xMin] $inst]
  }
}
set pair [lmap entry [lsort -integer -index 0 $pair] {lindex $entry 1}]
if {[llength $pair] == 2} {
  lassign $pair west east
  set wb [$west getBBox]
  set eb [$east getBBox]
  if {[$wb xMax] != [$eb xMin] || [$wb yMin] != [$eb yMin]} {
    fail "boundary store macros are not back to back"
  }
  if {[$wb yMax] != [$core yMax] || [$eb yMax] != [$core yMax]} {
    fail "boundary store does not abut the north core edge"
  }
  if {[dict get $facing [$west getName]] ne "west" || [dict get $facing [$east getName]] ne "east"} {
    fail "boundary store pins do not face west and east"
  }
  set centre [expr {([um [$wb xMin]] + [um [$eb xMax]]) / 2 - [um [$core xMin]]}]
  if {$centre / $core_width < 0.75} {
    fail [format "boundary store centre at %.0f%% of the width, west of the east quarter" [expr {100 * $centre / $core_width}]]
  } else {
    pass [format "boundary store back to back at the north edge, centre at %.0f%% of the width" [expr {100 * $centre / $core_width}]]
  }
}

# keep-outs: no row within the halo of a macro
set crowded 0
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach inst $macros {
    set b [$inst getBBox]
    if {[$r xMin] < [$b xMax] + $halo_x * $dbu && [$b xMin] - $halo_x * $dbu < [$r xMax]
        && [$r yMin] < [$b yMax] + $halo_y * $dbu && [$b yMin] - $halo_y * $dbu < [$r yMax]} {
      incr crowded
    }
  }
}
if {$crowded} {
  fail "$crowded rows reach into a macro's $halo_x x $halo_y um keep-out"
} else {
  pass "no row inside a macro keep-out"
}

# pins: sides and layers
set plan {
  west  {M4 M6} {bt_* cb_* rst_n clk}
  east  {M4 M6} {vtx* tri*}
  south {M5 M7} {ring_* scan_*}
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set layer ""
  foreach pin_box [[lindex $bpins 0] getBoxes] {
    set layer [[$pin_box getTechLayer] getName]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name on [[$pin_box getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  incr signal_pins
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  set expected ""
  foreach {plan_side layers patterns} $plan {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $plan_side
        set expected_layers $layers
      }
    }
  }
  if {$side ne $expected || $layer ni $expected_layers} {
    incr misplaced
    if {$misplaced <= 10} { fail "port $name on the $side edge on $layer, planned $expected on $expected_layers" }
  }
  if {$name eq "clk" && ([$box yMin] - [$core yMin]) > 0.1 * [$core dy]} {
    fail "clk is not at the southern end of the west edge"
  }
}
if {!$misplaced} {
  pass "$signal_pins signal pins on their planned sides and layers"
}

# supply straps only on the rail and strap layers; signal wires no higher than M7
set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no $net_name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue

      # landing pads of the via stacks are short in both directions; a strap is not
      if {max([$box getDX], [$box getDY]) > 2 * $dbu} { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
set stray [lmap layer [dict keys $supply_layers] { if {$layer in {M1 M2 M8 M9}} continue; set layer }]
if {[llength $stray] || ![dict exists $supply_layers M8] || ![dict exists $supply_layers M9]} {
  fail "supply straps on [lsort [dict keys $supply_layers]], planned M1 M2 M8 M9"
} else {
  pass "supply straps on [lsort [dict keys $supply_layers]], via stacks between"
}
set stream [open $def]
set in_nets 0
set high 0
while {[gets $stream line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} { set in_nets 0 }
  if {$in_nets && [regexp {(ROUTED|NEW)\s+(M8|M9|Pad)\s} $line]} { incr high }
}
close $stream
if {$high} {
  fail "$high signal wires on M8 or above"
} else {
  pass "no signal wire above M7"
}

# Leave the spare registers out of the scan counts. They stand off the chains by design, and
# check-spares judges them.
set spare_file [file join $root flow spare.mk]
set spare_prefix ""
if {[file readable $spare_file]} {
  set stream [open $spare_file]
  regexp -line {^export\s+SPARE_PREFIX\s*\??=\s*(\S+)} [read $stream] -> spare_prefix
  close $stream
}
if {$spare_prefix eq ""} {
  fail "flow/spare.mk sets no SPARE_PREFIX"
}
proc is_spare {inst} {
  expr {$::spare_prefix ne "" && [string first $::spare_prefix [$inst getName]] == 0}
}

# scan chains: trace each from scan_in to scan_out
set scan_cells 0
set spare_registers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[is_spare $inst]} {
    incr spare_registers
  } else {
    incr scan_cells
  }
}
puts "check: info $spare_registers spare registers left out of the scan counts, judged by check-spares"
set chains [flow_setting SCAN_CHAINS]
set seen {}
set lengths {}
set lockups 0
for {set n 0} {$n < $chains} {incr n} {
  set bterm [$block findBTerm "scan_in\[$n\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $n: scan_in\[$n\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0

  # chains 0 and 1 begin at a reset synchronizer that the scan input reaches through its mux
  if {$n < 2} {
    set frontier [list $net]
    set first ""
    for {set depth 0} {$depth < 12 && $first eq ""} {incr depth} {
      set next {}
      foreach current $frontier {
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[string match DFFASRHQN* [[$inst getMaster] getName]]} { set first $inst }
          if {[output_net $inst] ne "NULL"} { lappend next [output_net $inst] }
        }
      }
      set frontier $next
    }
    set second ""
    if {$first ne ""} {
      set frontier [list [output_net $first]]
      for {set depth 0} {$depth < 12 && $second eq ""} {incr depth} {
        set next {}
        foreach current $frontier {
          foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {$inst ne $first && [string match DFFASRHQN* [[$inst getMaster] getName]]} { set second $inst }
            if {[output_net $inst] ne "NULL"} { lappend next [output_net $inst] }
          }
        }
        set frontier $next
      }
    }
    if {$second eq ""} {
      fail "chain $n does not start at a reset synchronizer"
      continue
    }
    set net [output_net $second]
    set domain [clock_root [[$second findITerm CLK] getNet]]
    set length 2
  } else {
    set domain ""
  }

  set last ""
  set ended 0
  set lockup_pending 0
  while {!$ended} {
    set successors [scan_successors $net]
    if {[llength $successors] != 1} {
      fail "chain $n splits or stops after [expr {$last eq "" ? "its input" : [$last getName]}]: [llength $successors] successors"
      break
    }
    lassign [lindex $successors 0] kind item
    switch $kind {
      port {
        if {[$item getName] ne "scan_out\[$n\]"} {
          fail "chain $n ends at [$item getName]"
        }
        set ended 1
      }
      lockup {
        if {$last ne "" && [regexp $sync_pattern [$last getName]]} {
          fail "chain $n changes clock right after the synchronizer stage [$last getName]"
        }
        incr lockups
        set lockup_pending 1
        set net [output_net $item]
      }
      cell {
        if {[dict exists $seen $item]} {
          fail "chain $n passes [$item getName] twice"
          break
        }
        dict set seen $item 1
        set cell_domain [clock_root [[$item findITerm CLK] getNet]]
        if {$domain ne "" && $cell_domain ne $domain && !$lockup_pending} {
          fail "chain $n crosses from $domain to $cell_domain at [$item getName] without a lockup latch"
        }
        if {$lockup_pending && $cell_domain eq $domain} {
          fail "chain $n has a lockup latch before [$item getName] with no change of clock"
        }
        if {$last ne "" && [regexp $sync_pattern [$last getName]] && [data_loads [output_net $last]] ne [list $item]} {
          fail "chain $n follows the synchronizer stage [$last getName] with [$item getName], not with its second stage"
        }
        set lockup_pending 0
        set domain $cell_domain
        set last $item
        incr length
        set net [output_net $item]
      }
    }
  }
  if {$ended && $last ne "" && [regexp $sync_pattern [$last getName]]} {
    fail "chain $n ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  puts "check: info chain $n has $length flops"
}
if {[dict size $seen] != $scan_cells} {
  fail "chains hold [dict size $seen] of $scan_cells scan flops"
} else {
  pass "chains hold all $scan_cells scan flops, $lockups lockup latches"
}
if {[llength $lengths] == $chains} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > max(2, 0.01 * $longest)} {
    fail "chain lengths $shortest to $longest are not balanced"
  } else {
    pass "$chains chains of $shortest to $longest flops"
  }
}

# scan_en reaches every scan flop through buffers and pairs of inverters
set tree_worst 0
set se_pins 0
set inverted_pins 0
set frontier [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net parity
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* $master] && ![is_spare $inst]} {
        if {$parity} { incr inverted_pins } else { incr se_pins }
      }
      if {[regexp {^(BUF|INV|HB)} $master] && [output_net $inst] ne "NULL"} {
        lappend next [list [output_net $inst] [expr {$parity ^ [string match INV* $master]}]]
      }
    }
    set tree_worst [expr {max($tree_worst, $loads)}]
  }
  set frontier $next
}
if {$se_pins != $scan_cells || $inverted_pins || $tree_worst > [flow_setting LANE_MAX_FANOUT]} {
  fail "scan_en reaches $se_pins of $scan_cells scan enables ($inverted_pins inverted), largest fanout in its tree $tree_worst"
} else {
  pass "scan_en reaches all $se_pins scan enables through a buffer tree, largest fanout $tree_worst"
}

# Units against their bands: cell area, the box of the middle 90% of it, centroid and share in
# band. The decoder lies west of the height store, setup and the lane between it and 80% of the
# width, the assembler in the east quarter and the ring in the west half.
source [file join $root flow units.tcl]
set column_x0 ""
set column_x1 ""
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set b [$inst getBBox]
  if {$column_x0 eq "" || [$b xMin] < $column_x0} { set column_x0 [$b xMin] }
  if {$column_x1 eq "" || [$b xMax] > $column_x1} { set column_x1 [$b xMax] }
}
set column_west [expr {double($column_x0 - [$core xMin]) / [$core dx]}]
set column_east [expr {double($column_x1 - [$core xMin]) / [$core dx]}]
set bands [list u_decoder [list 0.0 $column_west] u_height_store [list $column_west $column_east] \
  u_setup [list $column_east 0.80] u_lane [list $column_east 0.80] u_assembler {0.75 1.0} u_ring {0.0 0.5}]
set band_share_min 0.75
set unit_of [unit_of_cells $block]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set b [$inst getBBox]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  dict lappend cells [dict get $unit_of $inst] \
    [list [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}] $area]
}

# x or y below which a share of the area lies
proc area_quantile {entries index share} {
  set total [tcl::mathop::+ 0.0 {*}[lmap entry $entries {lindex $entry 2}]]
  set sum 0.0
  foreach entry [lsort -integer -index $index $entries] {
    set sum [expr {$sum + [lindex $entry 2]}]
    if {$sum >= $share * $total} { return [lindex $entry $index] }
  }
  lindex [lindex [lsort -integer -index $index $entries] end] $index
}

set unit_rows {}
puts [format "check: units %-15s %6s %9s  %-27s  %-13s  %-9s  %6s  %s" unit cells "area um2" \
  "box of 90% (um)" "centroid (um)" band "in band" "west / east of the height store"]
foreach unit [concat $::dmt_units top] {
  if {![dict exists $cells $unit]} continue
  set entries [dict get $cells $unit]
  set total 0.0
  set sum_x 0.0
  set sum_y 0.0
  set west 0.0
  set east 0.0
  foreach entry $entries {
    lassign $entry x y area
    set total [expr {$total + $area}]
    set sum_x [expr {$sum_x + $x * $area}]
    set sum_y [expr {$sum_y + $y * $area}]
    if {$column_x0 ne "" && $x < $column_x0} { set west [expr {$west + $area}] }
    if {$column_x1 ne "" && $x > $column_x1} { set east [expr {$east + $area}] }
  }
  set box [list [um [area_quantile $entries 0 0.05]] [um [area_quantile $entries 1 0.05]] \
    [um [area_quantile $entries 0 0.95]] [um [area_quantile $entries 1 0.95]]]
  set centroid [list [um [expr {$sum_x / $total}]] [um [expr {$sum_y / $total}]]]
  set band "--"
  set inside "--"
  if {[dict exists $bands $unit]} {
    lassign [dict get $bands $unit] from to
    set x0 [expr {[$core xMin] + $from * [$core dx]}]
    set x1 [expr {[$core xMin] + $to * [$core dx]}]
    set in 0.0
    foreach entry $entries {
      lassign $entry x y area
      if {$x >= $x0 && $x <= $x1} { set in [expr {$in + $area}] }
    }
    set band [format "%.0f-%.0f%%" [expr {100 * $from}] [expr {100 * $to}]]
    set inside [format "%.0f%%" [expr {100 * $in / $total}]]
    set centre_x [expr {$sum_x / $total}]
    if {$unit ne "u_height_store" && ($centre_x < $x0 || $centre_x > $x1 || $in < $band_share_min * $total)} {
      fail [format "%s has %.0f%% of its cell area in its band of %s, centroid at %.0f%% of the width" $unit \
        [expr {100 * $in / $total}] $band [expr {100 * ($centre_x - [$core xMin]) / [$core dx]}]]
    }
  }
  set line [format "%-15s %6d %9.1f  %6.1f %6.1f %6.1f %6.1f  %6.1f %6.1f  %-9s  %6s  %3.0f%% / %3.0f%%" $unit \
    [llength $entries] $total {*}$box {*}$centroid $band $inside [expr {100 * $west / $total}] [expr {100 * $east / $total}]]
  puts "check: units $line"
  lappend unit_rows $line
}
if {[info exists ::env(CHECK_UNITS_REPORT)] && $::env(CHECK_UNITS_REPORT) ne ""} {
  set stream [open $::env(CHECK_UNITS_REPORT) w]
  puts $stream "units of $def, cell area without fill and taps, box of the middle 90% of the area"
  foreach line $unit_rows { puts $stream $line }
  close $stream
}

if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] problems"
  exit 1
}
puts "check_floorplan: PASS"
