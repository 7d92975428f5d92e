# Spare cell check

proc fail {text} {
  lappend ::findings $text
  puts "spares: FAIL $text"
}

proc give_up {text} {
  fail $text
  puts "spares: FAIL [llength $::findings] findings"
  exit 1
}

# Read a setting of the spares, joining continued lines. SPARE_SETTINGS lists the files that
# set them, and a later file's value wins.
proc spare_setting {name} {
  set found 0
  foreach file $::settings_files {
    set stream [open [file join $::root $file]]
    set text [read $stream]
    close $stream
    regsub -all {\\\n\s*} $text " " text
    foreach {line setting} [regexp -all -inline -line "^export\\s+$name\\s*\\??=\\s*(.*)$" $text] {
      set value [string trim $setting]
      set found 1
    }
  }
  if {!$found} {
    give_up "[join $::settings_files {, }] set no $name"
  }
  return $value
}

# centre of an instance in half database units, to stay in integers
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
}

proc pin_name {iterm} {
  [$iterm getMTerm] getName
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Walk back from a net through buffers, inverters and clock gates, and name the first sign of a
# clock on the way: a CLOCK net, a clock port or a clock tree buffer.
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[$net getSigType] eq "CLOCK"} { return "net [$net getName] of type CLOCK" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::clock_ports} { return "net [$net getName], which reaches clock port [$bterm getName]" }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^clkbuf|_clock_buffer$} [$inst getName]]} {
      return "net [$net getName], which reaches clock buffer [$inst getName]"
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && ![string match $::prefix* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the scan flop or scan port that shares a net, directly or back through buffers
proc scan_neighbour {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_* [$bterm getName]]} { return "net [$net getName] with scan port [$bterm getName]" }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match $::prefix* [$inst getName]]} continue
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        return "net [$net getName] with scan flop [$inst getName] pin [pin_name $iterm]"
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match $::prefix* [$inst getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Manhattan distances in half database units from one point to every point of a flat list
proc distances {points x y} {
  lmap {px py} $points { expr {abs($px - $x) + abs($py - $y)} }
}

# Hold a connected pin of a used spare to the last edit of the patch list on it.
proc patched_net {name pin net} {
  if {![dict exists $::patch_nets $name/$pin]} return
  lassign [dict get $::patch_nets $name/$pin] verb net_name number
  set actual [$net getName]
  if {$verb eq "cut" && $actual eq $net_name} {
    fail "$name $pin is still on net $net_name, which patch list line $number cuts it from"
  } elseif {$verb ne "cut" && $actual ne $net_name} {
    fail "$name $pin is on net $actual, where patch list line $number puts it on $net_name"
  }
}

# split the other pins of a net into its drivers and its loads
proc net_ends {net self} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $self} continue
    set end "[[$iterm getInst] getName] pin [pin_name $iterm]"
    if {[$iterm isOutputSignal]} { lappend drivers $end } elseif {[$iterm isInputSignal]} { lappend loads $end }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers "port [$bterm getName]" } else { lappend loads "port [$bterm getName]" }
  }
  list $drivers $loads
}

# Measure the reach of one set of spares over the bins of logic cells. Returns the worst distance
# in half database units, the logic cell at it, and the logic cells farther than the bound.
proc measure_reach {insts} {
  set points {}
  foreach inst $insts {
    lappend points {*}[centre $inst]
  }
  set bounds {}
  foreach box $::bin_boxes {
    lassign $box x y radius key
    set from_centre [distances $points $x $y]
    set nearest [tcl::mathfunc::min {*}$from_centre]
    set limit [expr {$nearest + 2 * $radius}]
    set near {}
    foreach {px py} $points distance $from_centre {
      if {$distance <= $limit} { lappend near $px $py }
    }
    lappend bounds [list [expr {$nearest + $radius}] $key $near [expr {$nearest - $radius}]]
  }
  set worst -1
  set worst_inst NULL
  set beyond {}
  foreach bound [lsort -integer -decreasing -index 0 $bounds] {
    lassign $bound upper key near lower
    if {$upper <= $worst && $upper <= $::beyond_limit} break
    if {$upper <= $worst && $lower > $::beyond_limit} {
      lappend beyond {*}[lmap member [dict get $::bins $key] {lindex $member 2}]
      continue
    }
    foreach member [dict get $::bins $key] {
      lassign $member x y inst
      set nearest [tcl::mathfunc::min {*}[distances $near $x $y]]
      if {$nearest > $worst} {
        set worst $nearest
        set worst_inst $inst
      }
      if {$nearest > $::beyond_limit} { lappend beyond $inst }
    }
  }
  list $worst $worst_inst $beyond
}

set root [file normalize [file join [file dirname [info script]] ..]]
set findings {}
if {![info exists ::env(SPARE_DEF)] || ![file readable $::env(SPARE_DEF)]} {
  give_up "no readable layout in SPARE_DEF"
}
set def $::env(SPARE_DEF)
set settings_files {flow/spare.mk}
if {[info exists ::env(SPARE_SETTINGS)] && $::env(SPARE_SETTINGS) ne ""} {
  set settings_files $::env(SPARE_SETTINGS)
}
puts "spares: $def against [join $settings_files {, }]"
set patch_list ""
if {[info exists ::env(SPARE_PATCH_LIST)] && $::env(SPARE_PATCH_LIST) ne ""} {
  set patch_list $::env(SPARE_PATCH_LIST)
  if {![file readable $patch_list]} {
    give_up "no readable patch list $patch_list in SPARE_PATCH_LIST"
  }
  puts "spares: spares in use from the patch list $patch_list"
}

# settings of the spare-cell ECO
set prefix [spare_setting SPARE_PREFIX]
set mix [spare_setting SPARE_MIX]
set vt [spare_setting SPARE_VT]
set tie_master_name [spare_setting SPARE_TIE_CELL]_ASAP7_75t_$vt
set tie_fanout [spare_setting SPARE_TIE_FANOUT]
set reach_bound [spare_setting SPARE_REACH_UM]
if {[llength $mix] == 0 || [llength $mix] % 3} {
  give_up "SPARE_MIX is not a list of kind, cell and count"
}
set kinds {}
set planned {}
set cell_of {}
foreach {kind cell count} $mix {
  if {![string is integer -strict $count] || $count < 1} {
    give_up "SPARE_MIX gives $kind a count of $count"
  }
  lappend kinds $kind
  dict set planned $kind $count
  dict set cell_of $kind ${cell}_ASAP7_75t_$vt
}
puts "spares: mix of [llength $kinds] kinds, [tcl::mathop::+ {*}[dict values $planned]] cells to a cluster,\
  ties $tie_master_name with at most $tie_fanout loads, reach bound $reach_bound um"

# clock ports of the functional constraints
set stream [open [file join $root constraints func.sdc]]
set clock_ports {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*create_clock\s.*\[get_ports\s+\{?([\w\[\]]+)\}?\]} $line -> port]} {
    lappend clock_ports $port
  }
}
close $stream
if {![llength $clock_ports]} {
  give_up "constraints/func.sdc creates no clock on a port"
}

source [file join [file dirname [info script]] .. flow read_lefs.tcl]
read_def $def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# sort the cells into spares, tie cells and logic
set name_pattern "^[regsub -all {\W} $prefix {\\&}]c(\\d{3})_(\[a-z\]\[a-z0-9\]*)_(\\d+)$"
set spares {}
set ties {}
set clusters {}
set logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match $prefix* $name]} {
    if {![regexp $name_pattern $name -> cluster kind]} {
      fail "$name carries the spare prefix but no cluster and kind"
      continue
    }
    dict set clusters $cluster 1
    if {$kind eq "tie"} {
      lappend ties [list $inst $cluster]
      set expected $tie_master_name
    } elseif {[dict exists $planned $kind]} {
      lappend spares [list $inst $cluster $kind]
      set expected [dict get $cell_of $kind]
    } else {
      fail "$name is a spare of kind $kind, which the mix does not plan"
      continue
    }
    if {[$master getName] ne $expected} {
      fail "$name is a [$master getName], not a $expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$name is [$inst getPlacementStatus], not FIXED"
    }
    continue
  }
  if {[$master isBlock] || ![$inst isPlaced]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  lappend logic $inst
}
puts "spares: [dict size $clusters] clusters, [llength $spares] spare cells, [llength $ties] tie cells, [llength $logic] logic cells"
if {![llength $spares]} {
  give_up "no spare cells in the layout"
}

# Read the patch list of a change in metal: the spares it uses, and the pins it cuts from a net,
# joins to one or gives a new net. Only the pins of spares are held to the layout here.
set listed {}
set patch_nets {}
if {$patch_list ne ""} {
  set spare_kind {}
  foreach entry $spares {
    lassign $entry inst cluster kind
    dict set spare_kind [$inst getName] $kind
  }
  set stream [open $patch_list]
  set lines [split [read $stream] \n]
  close $stream

  # parse every line before judging any, so that an edit may come before its spare line
  set number 0
  set edits {}
  foreach line $lines {
    incr number
    set line [string trimright $line \r]
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    set verb [lindex $fields 0]
    if {$verb eq "spare" && [llength $fields] == 4 && [lsearch -exact $fields ""] < 0} {
      lassign $fields -> name kind function
      if {[$block findInst $name] eq "NULL"} {
        fail "patch list line $number uses $name, which is not in the layout"
      } elseif {![dict exists $spare_kind $name]} {
        fail "patch list line $number uses $name, which is not a spare"
      } elseif {[dict get $spare_kind $name] ne $kind} {
        fail "patch list line $number uses $name as $kind, but it is a spare of kind [dict get $spare_kind $name]"
      } elseif {[dict exists $listed $name]} {
        fail "patch list line $number uses $name a second time"
      } else {
        dict set listed $name $function
      }
    } elseif {$verb in {cut create join} && [llength $fields] == 3 && [lindex $fields 1] ne ""
        && [regexp {^(.+)/([^/]+)$} [lindex $fields 2] -> inst_name pin]} {
      lappend edits [list $number $verb [lindex $fields 1] $inst_name $pin]
    } else {
      fail "patch list line $number is not a spare, cut, create or join line: $line"
    }
  }

  # replay the edits on the pins of spares
  foreach edit $edits {
    lassign $edit number verb net_name inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      fail "patch list line $number edits $inst_name/$pin, which is not in the layout"
      continue
    }
    if {[$inst findITerm $pin] eq "NULL"} {
      fail "patch list line $number edits $inst_name/$pin, but [[$inst getMaster] getName] has no pin $pin"
      continue
    }
    if {![dict exists $spare_kind $inst_name]} continue
    if {![dict exists $listed $inst_name]} {
      fail "patch list line $number edits $inst_name/$pin of a spare that the list does not use"
      continue
    }
    dict set patch_nets $inst_name/$pin [list $verb $net_name $number]
  }

  set used_kinds [lsort -unique [lmap name [dict keys $listed] {dict get $spare_kind $name}]]
  puts "spares: patch list of [llength $edits] edits uses [dict size $listed] spares of [llength $used_kinds] kinds"
  if {![dict size $listed]} {
    give_up "patch list $patch_list uses no spare"
  }
}

# tie nets: own name, one driver, loads only on spares of the cluster
puts "spares: checking [llength $ties] tie nets"
set tie_cluster {}
set ties_in {}
set idle_ties 0
foreach entry $ties {
  lassign $entry tie cluster
  dict incr ties_in $cluster
  set name [$tie getName]
  set output NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    incr idle_ties
    continue
  }
  set net [$output getNet]
  set net_name [$net getName]
  regsub {_tie_([0-9]+)$} $name {_low_\1} expected
  if {$net_name ne $expected} {
    fail "tie cell $name drives net $net_name, not $expected"
  }
  dict set tie_cluster $net_name $cluster
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $tie} continue
    if {[$iterm isOutputSignal]} {
      fail "tie net $net_name is also driven by [$inst getName] pin [pin_name $iterm]"
      continue
    }
    incr loads
    if {![regexp $name_pattern [$inst getName] -> load_cluster load_kind] || $load_kind eq "tie"
        || $load_cluster ne $cluster} {
      fail "tie net $net_name feeds [$inst getName] pin [pin_name $iterm], which is not a spare of cluster ${prefix}c$cluster"
    }
  }
  foreach bterm [$net getBTerms] {
    incr loads
    fail "tie net $net_name reaches port [$bterm getName]"
  }
  if {$loads > $tie_fanout} {
    fail "tie net $net_name has $loads loads, more than $tie_fanout"
  }
}
if {[dict size $ties_in]} {
  set fewest [tcl::mathfunc::min {*}[dict values $ties_in]]
  set most [tcl::mathfunc::max {*}[dict values $ties_in]]
  set range [expr {$fewest == $most ? $most : "$fewest to $most"}]
  puts "spares: $range tie cells to a cluster, $idle_ties of them without loads"
}

# Spare pins: inputs on a tie net of the own cluster, outputs free. A spare that the patch list
# uses drives loads from its output and takes its inputs from driven nets or from its ties.
puts "spares: checking the pins of [llength $spares] spare cells"
set unlisted [expr {$patch_list eq "" ? "" : ", and the patch list does not use it"}]
set count_in {}
set placed_kind {}
foreach entry $spares {
  lassign $entry inst cluster kind
  set name [$inst getName]
  set used [dict exists $listed $name]
  set note [expr {$used ? "" : $unlisted}]
  dict incr count_in $cluster,$kind
  dict lappend placed_kind $kind $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [pin_name $iterm]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        fail "$name input $pin has no net$note"
      } elseif {[$net getSigType] in {POWER GROUND}} {
        fail "$name input $pin goes straight to supply net [$net getName]$note"
      } elseif {[dict exists $tie_cluster [$net getName]]} {
        if {[dict get $tie_cluster [$net getName]] ne $cluster} {
          fail "$name input $pin is on tie net [$net getName] of another cluster$note"
        }
      } elseif {!$used} {
        fail "$name input $pin is on net [$net getName], which no tie cell drives$note"
      } elseif {![dict exists $patch_nets $name/$pin]} {
        fail "$name input $pin is on net [$net getName], which no tie cell drives and the patch list does not join"
      } elseif {![llength [lindex [net_ends $net $inst] 0]]} {
        fail "$name input $pin is on net [$net getName], which nothing drives"
      }
      if {$used && $net ne "NULL"} { patched_net $name $pin $net }
    } elseif {[$iterm isOutputSignal] && !$used && $net ne "NULL"} {
      set others [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
      if {$others} {
        fail "$name output $pin drives net [$net getName] with $others other pins$note"
      }
    } elseif {[$iterm isOutputSignal] && $used} {
      if {$net eq "NULL"} {
        fail "$name is used by the patch list but its output $pin has no net"
      } else {
        lassign [net_ends $net $inst] drivers loads
        if {![llength $loads]} {
          fail "$name is used by the patch list but its output $pin drives net [$net getName] with no load"
        }
        if {[llength $drivers]} {
          fail "$name output $pin shares net [$net getName] with driver [join $drivers {, }]"
        }
        patched_net $name $pin $net
      }
    }
  }

  # Keep spare registers off the scan chains and off the clock tree. A used one takes a clock
  # leaf and drives logic from QN, so only its SI and SE are held.
  if {![string match SDF* [dict get $cell_of $kind]]} continue
  set scan_pins [expr {$used ? {SI SE} : {SI SE QN}}]
  foreach pin $scan_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set neighbour [scan_neighbour [$iterm getNet]]
    if {$neighbour ne ""} {
      fail "$name $pin is on a scan chain, on $neighbour$note"
    }
  }
  set iterm [$inst findITerm CLK]
  if {!$used && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set source [clock_source [$iterm getNet]]
    if {$source ne ""} {
      fail "$name CLK is on the clock tree, on $source$note"
    }
  }
}

# mix of every cluster
puts "spares: checking the mix of [dict size $clusters] clusters"
foreach kind $kinds {
  if {![dict exists $placed_kind $kind]} {
    fail "no spare of kind $kind in the layout"
  }
}
foreach cluster [lsort [dict keys $clusters]] {
  foreach kind $kinds {
    set have 0
    if {[dict exists $count_in $cluster,$kind]} { set have [dict get $count_in $cluster,$kind] }
    if {$have < [dict get $planned $kind]} {
      fail "cluster ${prefix}c$cluster holds $have of [dict get $planned $kind] $kind spares"
    }
  }
}

# Bin the logic cells by 4 um. A bin whose centre is d from the nearest spare holds no cell farther
# than d + r from one, nor nearer than d - r, where r is the largest distance from the centre to a
# cell of the bin. Bins are searched from the largest bound down, and the search stops when no
# bound beats the worst cell or the reach bound.
if {![llength $logic]} {
  give_up "no logic cells in the layout"
}
set bin_size [expr {4 * 2 * $dbu}]
set bins {}
foreach inst $logic {
  lassign [centre $inst] x y
  dict lappend bins [expr {$x / $bin_size}],[expr {$y / $bin_size}] [list $x $y $inst]
}
set bin_boxes {}
dict for {key members} $bins {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  lappend bin_boxes [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
    [expr {($x1 - $x0 + 1) / 2 + ($y1 - $y0 + 1) / 2}] $key]
}
puts "spares: measuring the reach of each kind from [llength $logic] logic cells in [dict size $bins] bins"
set beyond_limit [expr {$reach_bound * 2.0 * $dbu}]

if {$patch_list ne ""} {
  puts "spares: reach of all [llength $spares] spares, the used ones included, judged against the bound"
}
puts [format "spares: %-6s %-20s %6s %9s %11s  %s" kind cell spares clusters "reach (um)" "at logic cell"]
set worst_reach -1.0
set worst_kind ""
foreach kind $kinds {
  if {![dict exists $placed_kind $kind]} {
    puts [format "spares: %-6s %-20s %6d %9d %11s  %s" $kind [dict get $cell_of $kind] 0 0 -- --]
    continue
  }
  set holding {}
  foreach inst [dict get $placed_kind $kind] {
    regexp $name_pattern [$inst getName] -> cluster
    dict set holding $cluster 1
  }
  lassign [measure_reach [dict get $placed_kind $kind]] worst worst_inst
  set reach [expr {$worst / (2.0 * $dbu)}]
  puts [format "spares: %-6s %-20s %6d %9d %11.2f  %s" $kind [dict get $cell_of $kind] \
    [llength [dict get $placed_kind $kind]] [dict size $holding] $reach [$worst_inst getName]]
  if {$reach > $reach_bound} {
    fail [format "reach of %s is %.2f um at %s, above the bound of %s um" $kind $reach [$worst_inst getName] $reach_bound]
  }
  if {$reach > $worst_reach} {
    set worst_reach $reach
    set worst_kind $kind
  }
}

# Measure the spares that the patch list leaves unused. These figures are reported and not judged,
# since the bound holds for the set that the spare-cell ECO placed, which the table above measures.
if {$patch_list ne ""} {
  puts "spares: reach of the [expr {[llength $spares] - [dict size $listed]}] spares left unused, reported and not judged"
  puts [format "spares: %-6s %4s %4s %9s %11s %7s  %s" kind used left clusters "reach (um)" beyond "at logic cell"]
  set beyond_any {}
  set left_reach -1.0
  set left_kind ""
  foreach kind $kinds {
    if {![dict exists $placed_kind $kind]} continue
    set left {}
    set holding {}
    foreach inst [dict get $placed_kind $kind] {
      if {[dict exists $listed [$inst getName]]} continue
      lappend left $inst
      regexp $name_pattern [$inst getName] -> cluster
      dict set holding $cluster 1
    }
    set used [expr {[llength [dict get $placed_kind $kind]] - [llength $left]}]
    if {![llength $left]} {
      foreach inst $logic {
        dict set beyond_any $inst 1
      }
      puts [format "spares: %-6s %4d %4d %9d %11s %7d  %s" $kind $used 0 0 -- [llength $logic] --]
      continue
    }
    lassign [measure_reach $left] worst worst_inst beyond
    foreach inst $beyond {
      dict set beyond_any $inst 1
    }
    set reach [expr {$worst / (2.0 * $dbu)}]
    puts [format "spares: %-6s %4d %4d %9d %11.2f %7d  %s" $kind $used [llength $left] [dict size $holding] \
      $reach [llength $beyond] [$worst_inst getName]]
    if {$reach > $left_reach} {
      set left_reach $reach
      set left_kind $kind
    }
  }
  puts [format "spares: after the patch, %d of %d logic cells are beyond %s um of an unused spare of some kind, worst reach %.2f um (%s)" \
    [dict size $beyond_any] [llength $logic] $reach_bound $left_reach $left_kind]
}

if {[llength $findings]} {
  puts "spares: FAIL [llength $findings] findings"
  exit 1
}
set patched [expr {$patch_list eq "" ? "" : ", [dict size $listed] spares used by the patch list"}]
puts [format "spares: PASS %d clusters, %d spare cells, %d tie cells, worst reach %.2f um (%s) against the bound of %s um%s" \
  [dict size $clusters] [llength $spares] [llength $ties] $worst_reach $worst_kind $reach_bound $patched]
