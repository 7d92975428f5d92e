# Procedures of the metal-only changes

proc um {value} {
  expr {double($value) / $::dbu}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# find the output pin that drives a net, or "" where none does
proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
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

proc design_slack {prefix stage} {
  puts [format "%s: %s: setup WNS %.1f ps, hold WNS %.1f ps" $prefix $stage \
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

# compare every cell with its state before, and count the cells added, removed, moved or changed
proc changed_cells {prefix before after} {
  set changed 0
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      puts "$prefix: $name removed"
      incr changed
    } elseif {[dict get $after $name] ne $state} {
      puts "$prefix: $name changed from {$state} to {[dict get $after $name]}"
      incr changed
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      puts "$prefix: $name added"
      incr changed
    }
  }
  puts "$prefix: [dict size $after] cells, $changed added, removed, moved or changed"
  return $changed
}

# Route the given nets again in the incremental global routing that is open, without refilling
# the rows, and return the router's time and its count of markers.
proc route_touched {prefix nets drc_report} {
  foreach net $nets {
    set wire [$net getWire]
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
  puts [format "%s: detailed route %.1f s, %d router markers" $prefix $route_seconds $markers]
  list $route_seconds $markers
}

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

# Report each net's wire against its pins, and count the nets not routed in one piece to every pin.
proc open_nets {prefix nets} {
  set opens 0
  foreach net $nets {
    lassign [net_pieces $net] routed pins pieces wire_pieces unreached
    set whole [expr {$routed && $pieces == 1 && $wire_pieces == 1 && [llength $unreached] == 0}]
    puts [format "%s: net %s: %s, %d pins, %d unreached%s, %s: %s" $prefix [$net getName] \
      [expr {$routed ? "routed" : "no wire"}] $pins [llength $unreached] \
      [expr {[llength $unreached] ? " ([join $unreached {, }])" : ""}] \
      [expr {$wire_pieces == 1 ? "one piece of wire" : "$wire_pieces pieces of wire"}] [expr {$whole ? "whole" : "OPEN"}]]
    if {!$whole} { incr opens }
  }
  return $opens
}
