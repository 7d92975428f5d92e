# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set chains $::env(SCAN_CHAINS)
set scan_en [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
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

# output net of a cell, made if the cell drives nothing yet
proc output_net {block inst} {
  set out [output_iterm $inst]
  set net [$out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $out connect $net
  }
  return $net
}

proc new_cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# find each chain's head: the reset synchronizer that scan_in[n] reaches within a few cells
set heads {}
for {set n 0} {$n < $chains} {incr n} {
  set port_net [[$block findBTerm "scan_in\[$n\]"] getNet]
  set frontier [list $port_net]
  set head ""
  for {set depth 0} {$depth < 4 && $head eq "" && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
          set head $inst
          break
        }
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
      }
      if {$head ne ""} break
    }
    set frontier $next
  }
  if {$head ne ""} { dict set heads $n $head }
}

# the second stage of each synchronizer is the one that the first stage feeds
set head_nets {}
set head_domains {}
dict for {n first} $heads {
  set domain [clock_root [[$first findITerm CLK] getNet]]
  set second ""
  set frontier [list [output_net $block $first]]
  for {set depth 0} {$depth < 3 && $second eq ""} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst ne $first && [string match DFFASRHQN* [[$inst getMaster] getName]]} {
          set second $inst
        }
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
      }
    }
    set frontier $next
  }
  if {$second eq ""} {
    utl::error FLW 908 "no second stage behind [$first getName]"
  }
  dict set head_nets $n [output_net $block $second]
  dict set head_domains $n $domain
  puts "scan: chain $n starts at [$first getName] and [$second getName] on $domain"
}
if {[dict size $heads] != 2 || ![dict exists $heads 0] || ![dict exists $heads 1]} {
  utl::error FLW 905 "scan_in\[0\] and scan_in\[1\] must each reach a reset synchronizer"
}
set core_domain [dict get $head_domains 0]
set ring_domain [dict get $head_domains 1]

# sort the scan flops by clock
set core_cells {}
set ring_cells {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain eq $core_domain} {
    lappend core_cells $inst
  } elseif {$domain eq $ring_domain} {
    lappend ring_cells $inst
  } else {
    utl::error FLW 906 "scan flop [$inst getName] is clocked by '$domain'"
  }
}

# order cells along a serpentine of horizontal strips, west to east and back
set strip [expr {round(5.4 * $dbu)}]
proc serpentine {cells core strip} {
  set keyed [lmap inst $cells {
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    list $row $key $inst
  }]
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# the flop whose D a synchronizer's first stage drives, through buffers and inverters
proc second_stage {first} {
  set found {}
  set frontier [list [[output_iterm $first] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[output_iterm $inst] getNet]
        }
      }
    }
    set frontier $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    utl::error FLW 910 "synchronizer stage [$first getName] feeds [llength $found] flops, not one"
  }
  return [lindex $found 0]
}

# Put each synchronizer's second stage right behind its first, so that the first stage's
# output feeds that one flop alone, on both D and SI.
set sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)
proc pair_stages {order sync_pattern} {
  set follower {}
  set taken {}
  foreach inst $order {
    if {![regexp $sync_pattern [$inst getName]]} continue
    set second [second_stage $inst]
    if {[lsearch -exact $order $second] < 0} {
      utl::error FLW 911 "[$second getName] behind [$inst getName] is on another clock"
    }
    dict set follower $inst $second
    dict set taken $second 1
  }
  set paired {}
  foreach inst $order {
    if {[dict exists $taken $inst]} continue
    lappend paired $inst
    if {[dict exists $follower $inst]} { lappend paired [dict get $follower $inst] }
  }
  puts "scan: [dict size $follower] synchronizer first stages each followed by their second"
  return $paired
}
set core_order [pair_stages [serpentine $core_cells $core $strip] $sync_pattern]
set ring_order [pair_stages [serpentine $ring_cells $core $strip] $sync_pattern]

# balance lengths: chain 1 takes the ring flops first, the synchronizers count in chains 0 and 1
set total [expr {[llength $core_cells] + [llength $ring_cells] + 4}]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set lengths {}
for {set n 0} {$n < $chains} {incr n} {
  lappend lengths [expr {$base + ($n < $extra)}]
}
set need [list [expr {[lindex $lengths 0] - 2}] \
  [expr {[lindex $lengths 1] - 2 - [llength $ring_cells]}]]
for {set n 2} {$n < $chains} {incr n} {
  lappend need [lindex $lengths $n]
}
if {[lindex $need 1] < 0} {
  utl::error FLW 907 "the ring flops alone overfill chain 1"
}

# Cut the serpentine into pieces: chain 1 in the south, next to the ring node, then 0, 2, 3 ..
# A piece that would end on a first stage takes its second stage too, and the last piece
# takes what is left.
set piece_order [list 1 0]
for {set n 2} {$n < $chains} {incr n} { lappend piece_order $n }
set start 0
set members {}
foreach n $piece_order {
  set end [expr {$start + [lindex $need $n] - 1}]
  if {$n == [lindex $piece_order end]} {
    set end [expr {[llength $core_order] - 1}]
  } elseif {[regexp $sync_pattern [[lindex $core_order $end] getName]]} {
    incr end
  }
  dict set members $n [lrange $core_order $start $end]
  set start [expr {$end + 1}]
}

# stitch each chain from its head to scan_out[n]
set lockups 0
set port_buffers {}
for {set n 0} {$n < $chains} {incr n} {
  if {[dict exists $head_nets $n]} {
    set previous [dict get $head_nets $n]
  } else {
    set bterm [$block findBTerm "scan_in\[$n\]"]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in_$n"]
      $bterm connect $port_net
    }
    set bbox [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [new_cell $block $buffer_master "scan_in_buffer_$n" [$bbox xMin] [$bbox yMin]]
    set previous [odb::dbNet_create $block "scan_in_buffered_$n"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $previous
    lappend port_buffers $buffer
  }

  set cells [dict get $members $n]
  if {$n == 1} {
    set cells [concat $ring_order $cells]
  }
  set domain [dict get $head_domains [expr {$n == 1 ? 1 : 0}]]
  set last_cell ""
  foreach inst $cells {
    set cell_domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$last_cell ne "" && $cell_domain ne $domain} {
      # hold the data a half cycle of the launching clock across the change of clock
      lassign [$last_cell getLocation] x y
      set lockup [new_cell $block $lockup_master "scan_lockup_$n" $x $y]
      [$lockup findITerm CLK] connect [[$last_cell findITerm CLK] getNet]
      [$lockup findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_${n}_q"]
      [$lockup findITerm Q] connect $previous
      incr lockups
    }
    set domain $cell_domain
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $block $inst]
    set last_cell $inst
  }

  # Drive scan_out[n] from the chain's end through one buffer at the pin, in place of the tie, so
  # that repair buffers the wire from the chain's end and the kept buffer drives only the port.
  # Placed at the last flop, one drove 220 um to its pin at 327 ps of slew against the limit of 320.
  set bterm [$block findBTerm "scan_out\[$n\]"]
  set bbox [[lindex [$bterm getBPins] 0] getBBox]
  set port_net [$bterm getNet]
  set driver [driver_iterm $port_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
    [$driver getInst] setLocation [$bbox xMin] [$bbox yMin]
    lappend port_buffers [$driver getInst]
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [new_cell $block $buffer_master "scan_out_buffer_$n" [$bbox xMin] [$bbox yMin]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lappend port_buffers $buffer
  }
  puts "scan: chain $n has [expr {[llength $cells] + ($n < 2 ? 2 : 0)}] flops, ends at [$last_cell getName]"
}

# remove tie cells left driving nothing
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL" || [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}
# put one buffer at scan_en, as repair leaves a port under case analysis alone
set port_loads [lmap iterm [$scan_en getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
set first_load [[lindex $port_loads 0] getInst]
if {[llength $port_loads] > 1 || ![string match BUF* [[$first_load getMaster] getName]]} {
  set bbox [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  set buffer [new_cell $block $buffer_master scan_en_buffer [$bbox xMin] [$bbox yMin]]
  set buffered [odb::dbNet_create $block scan_en_buffered]
  foreach iterm $port_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $scan_en
  [$buffer findITerm Y] connect $buffered
  lappend port_buffers $buffer
}

# keep one buffer at each scan port through the repairs, which may turn it into inverters
foreach buffer $port_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}
puts "scan: $chains chains, $lockups lockup latches"
