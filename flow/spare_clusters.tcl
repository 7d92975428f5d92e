# Spare-cell clusters

proc spare_um {block value} {
  expr {double($value) / [$block getDefUnits]}
}

proc spare_dbu {block value} {
  expr {round($value * [$block getDefUnits])}
}

proc spare_dict_or_zero {values key} {
  if {[dict exists $values $key]} { return [dict get $values $key] }
  return 0.0
}

proc spare_overlap {first second} {
  lassign $first alx aly aux auy
  lassign $second blx bly bux buy
  set dx [expr {min($aux, $bux) - max($alx, $blx)}]
  set dy [expr {min($auy, $buy) - max($aly, $bly)}]
  expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}
}

proc spare_kept_out {keepouts x y} {
  foreach box $keepouts {
    lassign $box lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} { return 1 }
  }
  return 0
}

# the points that x y reaches by a straight move across an edge of a keep-out box, in the core
proc spare_moves {keepouts x y margin core_lx core_ly core_ux core_uy} {
  set moves {}
  foreach box $keepouts {
    lassign $box lx ly ux uy
    foreach candidate [list [list [expr {$lx - $margin}] $y] [list [expr {$ux + $margin}] $y] \
                            [list $x [expr {$ly - $margin}]] [list $x [expr {$uy + $margin}]]] {
      lassign $candidate cx cy
      lappend moves [list [expr {min(max($cx, $core_lx + $margin), $core_ux - $margin)}] \
                          [expr {min(max($cy, $core_ly + $margin), $core_uy - $margin)}]]
    }
  }
  return $moves
}

# Find the free point nearest x y and the length of the move to it, or nothing. A point that no
# single move frees, such as one in two port strips at a corner of the core, moves out of the box
# that holds it and then out of the next.
proc spare_free_point {keepouts x y core_lx core_ly core_ux core_uy} {
  set margin 1.0
  if {![spare_kept_out $keepouts $x $y]} {
    return [list $x $y 0.0]
  }
  set best {}
  set best_move 1e9
  set blocked {}
  foreach candidate [spare_moves $keepouts $x $y $margin $core_lx $core_ly $core_ux $core_uy] {
    lassign $candidate cx cy
    if {[spare_kept_out $keepouts $cx $cy]} {
      lappend blocked $candidate
      continue
    }
    set move [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$move < $best_move} {
      set best [list $cx $cy $move]
      set best_move $move
    }
  }
  if {$best ne {}} {
    return $best
  }
  foreach first $blocked {
    lassign $first fx fy
    foreach candidate [spare_moves $keepouts $fx $fy $margin $core_lx $core_ly $core_ux $core_uy] {
      lassign $candidate cx cy
      if {[spare_kept_out $keepouts $cx $cy]} continue
      set move [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$move < $best_move} {
        set best [list $cx $cy $move]
        set best_move $move
      }
    }
  }
  return $best
}

proc spare_is_logic {master} {
  expr {[$master getType] eq "CORE" && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

# Read the cluster's mix, in the order the cells are placed and tied: a dict of the kinds' masters
# and counts, the tie master, the cluster's width, its widest cell and the tie cells it needs.
proc spare_mix {block db} {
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
  set width 0.0
  set widest 0.0
  set tie_inputs 0
  foreach {kind master count} $mix {
    set width [expr {$width + $count * [spare_um $block [$master getWidth]]}]
    set widest [expr {max($widest, [spare_um $block [$master getWidth]])}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr tie_inputs $count
      }
    }
  }
  set ties [expr {int(ceil(double($tie_inputs) / $::env(SPARE_TIE_FANOUT))) + 1}]
  dict create mix $mix tie_master $tie_master width $width widest $widest ties $ties
}

# Find the clusters' sites: nodes of a grid at the pitch over the core, with a centre node in each
# tile of more than the mean logic density, kept off the macros, their halos and the strips in front
# of pin edges. A node in a keep-out moves to the nearest free point, or is dropped if that is over
# half a pitch away. Returns the sites as x, y and kind, and the logic area.
proc spare_sites {block halo tag} {
  set core [$block getCoreArea]
  set core_lx [spare_um $block [$core xMin]]
  set core_ly [spare_um $block [$core yMin]]
  set core_ux [spare_um $block [$core xMax]]
  set core_uy [spare_um $block [$core yMax]]

  # keep out macros with their halos, and a strip in front of each macro's pin edge
  lassign $halo halo_x halo_y
  set strip $::env(SPARE_PIN_STRIP_UM)
  set keepouts {}
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set lx [expr {[spare_um $block [$box xMin]] - $halo_x}]
    set ly [expr {[spare_um $block [$box yMin]] - $halo_y}]
    set ux [expr {[spare_um $block [$box xMax]] + $halo_x}]
    set uy [expr {[spare_um $block [$box yMax]] + $halo_y}]
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      set pin_x [expr {$pin_x + [spare_um $block [[$iterm getBBox] xCenter]]}]
      incr pins
    }
    if {$pins && $pin_x / $pins < [spare_um $block [$box xCenter]]} {
      set lx [expr {$lx - $strip}]
    } elseif {$pins} {
      set ux [expr {$ux + $strip}]
    }
    lappend macro_boxes [list $lx $ly $ux $uy]
    lappend keepouts [list $lx $ly $ux $uy]
  }

  # keep out strips along the core edges that hold ports
  set port_edges {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [spare_um $block [$box xCenter]]
      set y [spare_um $block [$box yCenter]]
      if {$x <= $core_lx} { dict set port_edges west [list $core_lx $core_ly [expr {$core_lx + $strip}] $core_uy] }
      if {$x >= $core_ux} { dict set port_edges east [list [expr {$core_ux - $strip}] $core_ly $core_ux $core_uy] }
      if {$y <= $core_ly} { dict set port_edges south [list $core_lx $core_ly $core_ux [expr {$core_ly + $strip}]] }
      if {$y >= $core_uy} { dict set port_edges north [list $core_lx [expr {$core_uy - $strip}] $core_ux $core_uy] }
    }
  }
  dict for {edge box} $port_edges {
    lappend keepouts $box
  }
  puts "$tag: keep-outs: [llength $keepouts] boxes, ports on the [join [lsort [dict keys $port_edges]] {, }] edges"

  # sum the logic area by tile of the base grid
  set pitch $::env(SPARE_PITCH_UM)
  set columns [expr {int(($core_ux - $core_lx) / $pitch)}]
  set rows [expr {int(($core_uy - $core_ly) / $pitch)}]
  set origin_x [expr {$core_lx + ($core_ux - $core_lx - $columns * $pitch) / 2}]
  set origin_y [expr {$core_ly + ($core_uy - $core_ly - $rows * $pitch) / 2}]
  set logic_area 0.0
  set tile_area {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![spare_is_logic $master]} continue
    set box [$inst getBBox]
    set area [expr {[spare_um $block [$box dx]] * [spare_um $block [$box dy]]}]
    set logic_area [expr {$logic_area + $area}]
    set column [expr {int(floor(([spare_um $block [$box xCenter]] - $origin_x) / $pitch))}]
    set row [expr {int(floor(([spare_um $block [$box yCenter]] - $origin_y) / $pitch))}]
    dict set tile_area $column,$row [expr {[spare_dict_or_zero $tile_area $column,$row] + $area}]
  }

  # lay the base grid and the centre nodes of the denser tiles
  set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
  foreach box $macro_boxes {
    set free_area [expr {$free_area - [spare_overlap $box [list $core_lx $core_ly $core_ux $core_uy]]}]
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
        set tile_free [expr {$tile_free - [spare_overlap $box $tile]}]
      }
      if {$tile_free < 0.25 * $pitch * $pitch} continue
      if {[spare_dict_or_zero $tile_area $column,$row] / $tile_free > $mean_density} {
        lappend nodes [list [expr {$lx + $pitch / 2}] [expr {$ly + $pitch / 2}] centre]
        incr dense_tiles
      }
    }
  }
  puts [format "$tag: grid %d x %d nodes at %.1f um, mean logic density %.1f%%, %d denser tiles" \
    [expr {$columns + 1}] [expr {$rows + 1}] $pitch [expr {100 * $mean_density}] $dense_tiles]

  # move nodes out of the keep-outs, dropping those that would move over half a pitch
  set sites {}
  set dropped 0
  foreach node $nodes {
    lassign $node x y kind
    set free [spare_free_point $keepouts $x $y $core_lx $core_ly $core_ux $core_uy]
    if {$free eq {} || [lindex $free 2] > $pitch / 2} {
      incr dropped
      continue
    }
    lappend sites [list [lindex $free 0] [lindex $free 1] $kind]
  }
  puts "$tag: [llength $sites] clusters, $dropped nodes dropped in keep-outs"
  list $sites $logic_area $keepouts
}

# Add sites where placed logic lies further than the bound from every site, farthest first. Nodes
# dropped beside the macros leave such gaps, and the cells that the later steps add there would
# have no spare within the reach. Logic is taken in bins of 2 um, and distances are Manhattan.
proc spare_cover {block sites keepouts bound tag} {
  set core [$block getCoreArea]
  set core_lx [spare_um $block [$core xMin]]
  set core_ly [spare_um $block [$core yMin]]
  set core_ux [spare_um $block [$core xMax]]
  set core_uy [spare_um $block [$core yMax]]
  set bin 2.0

  # find the bins that hold logic
  set occupied {}
  foreach inst [$block getInsts] {
    if {![spare_is_logic [$inst getMaster]]} continue
    set box [$inst getBBox]
    set column [expr {int(([spare_um $block [$box xCenter]] - $core_lx) / $bin)}]
    set row [expr {int(([spare_um $block [$box yCenter]] - $core_ly) / $bin)}]
    dict set occupied $column,$row [list [expr {$core_lx + ($column + 0.5) * $bin}] [expr {$core_ly + ($row + 0.5) * $bin}]]
  }
  set points [dict values $occupied]
  set nearest {}
  foreach point $points {
    lassign $point x y
    set distance 1e9
    foreach site $sites {
      lassign $site sx sy
      set distance [expr {min($distance, abs($sx - $x) + abs($sy - $y))}]
    }
    lappend nearest $distance
  }

  # add a site at the farthest bin until every bin is within the bound
  set added 0
  set unplaced 0
  while {[llength $points]} {
    set worst [tcl::mathfunc::max {*}$nearest]
    if {$worst <= $bound} break
    set index [lsearch -exact -real $nearest $worst]
    lassign [lindex $points $index] x y
    set free [spare_free_point $keepouts $x $y $core_lx $core_ly $core_ux $core_uy]
    if {$free eq {}} {
      lset nearest $index 0.0
      incr unplaced
      continue
    }
    lassign $free cx cy
    lappend sites [list $cx $cy cover]
    incr added
    set index 0
    foreach point $points {
      lassign $point x y
      lset nearest $index [expr {min([lindex $nearest $index], abs($cx - $x) + abs($cy - $y))}]
      incr index
    }
  }
  puts [format "$tag: %d clusters added where logic lay over %.2f um from every cluster, %d bins with no free point" \
    $added $bound $unplaced]
  return $sites
}

# Add a cluster at each site, every input tied to a tie cell of its cluster with no cell split over
# two. Returns the new spare and tie cells and the tie nets.
proc spare_add_clusters {block sites mix tag} {
  set prefix $::env(SPARE_PREFIX)
  set tie_master [dict get $mix tie_master]
  set ties_per_cluster [dict get $mix ties]
  set spares {}
  set tie_nets {}
  set number 0
  foreach site $sites {
    lassign $site x y kind
    set cluster [format "%sc%03d" $prefix $number]
    puts [format "$tag: cluster %s at %.2f %.2f, %s node" $cluster $x $y $kind]
    set members {}
    foreach {kind master count} [dict get $mix mix] {
      for {set index 0} {$index < $count} {incr index} {
        lappend members [odb::dbInst_create $block $master ${cluster}_${kind}_$index]
      }
    }
    set ties {}
    for {set index 0} {$index < $ties_per_cluster} {incr index} {
      lappend ties [odb::dbInst_create $block $tie_master ${cluster}_tie_$index]
    }
    foreach inst [concat $members $ties] {
      $inst setLocation [spare_dbu $block [expr {$x - [spare_um $block [[$inst getMaster] getWidth]] / 2}]] \
        [spare_dbu $block $y]
      $inst setPlacementStatus PLACED
      lappend spares $inst
    }

    # tie the inputs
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
  list $spares $tie_nets $number
}

# Mark the spares so that no later step resizes, removes or moves them, and report their area.
proc spare_hold {block spares tie_nets clusters logic_area tag} {
  set spare_area 0.0
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  foreach inst $spares {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [spare_um $block [$master getWidth]] * [spare_um $block [$master getHeight]]}]
  }
  puts [format "$tag: %d spare and tie cells in %d clusters, %.1f um2, %.2f%% of the logic area, on %d tie nets" \
    [llength $spares] $clusters $spare_area [expr {100 * $spare_area / $logic_area}] [llength $tie_nets]]
}
