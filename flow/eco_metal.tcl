# Revision 2 in metal alone

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DMT_METAL_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set prefix $::env(SPARE_PREFIX)
set tie_cell $::env(SPARE_TIE_CELL)
set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
file delete -force $drc_report

source $::env(DMT_FLOW_DIR)/eco_wiring.tcl
source $::env(DMT_FLOW_DIR)/eco_common.tcl

# time both modes at both corners on the extracted wires
time_routed_design 7_metal_start
design_slack eco-metal before
set cells_before [cell_state]
set scenes {slow max fast min shift_slow max shift_fast min}
set slack_before {}
foreach {scene delay} $scenes {
  dict set slack_before $scene [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
}

# find a ring register by its RTL name, with exactly one flop for it
proc ring_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "u_ring.$name\$" [string map {\\ ""} [$inst getName]]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 951 "u_ring.$name matches [llength $found] instances, not one"
  }
  set inst [lindex $found 0]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    utl::error FLW 952 "[$inst getName] is a [[$inst getMaster] getName], not a scan flop with QN"
  }
  return $inst
}

# Take each register's QN, which holds the complement of its RTL value, as the flops were
# mapped with their polarity kept.
set source {}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set source address_n$bit [[ring_register "message_address\[$bit\]"] findITerm QN]
}
dict set source position0_n [[ring_register "in_position\[0\]"] findITerm QN]
dict set source position1_n [[ring_register "in_position\[1\]"] findITerm QN]
dict set source valid_n [[ring_register in_valid] findITerm QN]
dict set source mine_n [[ring_register message_mine] findITerm QN]
dict set source write_n [[ring_register message_write] findITerm QN]
set changed_bits {0 1 4 6 14}
foreach bit $changed_bits {
  set flop [ring_register "middle_data\[$bit\]"]
  dict set middle $bit $flop
  set data [$flop findITerm D]
  if {[$data getNet] eq "NULL"} {
    utl::error FLW 953 "[$flop getName]/D has no net"
  }
  dict set source old_data$bit [net_driver_pin [$data getNet]]
}
dict for {name iterm} $source {
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 954 "[pin_name $iterm] of $name has no net"
  }
}
puts "eco-metal: read mux found from [llength $changed_bits] middle flit registers and [expr {[dict size $source] - [llength $changed_bits]}] address, position and header registers"

# The logic difference of revision 2, as spare gates in order. The new read value differs only in
# the low data flit of a read for this node: at 0x00 bits 0 and 1 flip (ID 0x5401 to 0x5402),
# at 0x03 bits 0, 4, 6 and 14 rise (CAPS 0x4051, where revision 1 read zero). Each changed bit
# of the middle flit register's input is the old input XOR that flip.
set gates {
  upper_23_n     nand2 {address_n2 address_n3}
  upper_45_n     nand2 {address_n4 address_n5}
  upper_67_n     nand2 {address_n6 address_n7}
  write_high_n   nand2 {write_n position1_n}
  upper_2to5     nor2  {upper_23_n upper_45_n}
  upper_67_read  nor2  {upper_67_n write_high_n}
  upper_read_n   nand2 {upper_2to5 upper_67_read}
  valid_upper    nor2  {upper_read_n valid_n}
  mine_low       nor2  {mine_n position0_n}
  hit_n          nand2 {valid_upper mine_low}
  hit            inv   {hit_n}
  low_any        nand2 {address_n1 address_n0}
  flip_id        nor2  {hit_n low_any}
  low_both       nor2  {address_n1 address_n0}
  flip_caps_n    nand2 {hit low_both}
  low_differ     xor2  {address_n1 address_n0}
  flip_bit0      nor2  {hit_n low_differ}
  data0          xor2  {old_data0 flip_bit0}
  data1          xor2  {old_data1 flip_id}
  data4          xnor2 {old_data4 flip_caps_n}
  data6          xnor2 {old_data6 flip_caps_n}
  data14         xnor2 {old_data14 flip_caps_n}
}
set gate_outputs {data0 0 data1 1 data4 4 data6 6 data14 14}
set input_pins {A B}

# list the unused spares by kind, with their cluster
proc tie_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [net_driver_pin $net]
  expr {$driver ne "" && [string match $::tie_cell* [[[$driver getInst] getMaster] getName]]}
}
set free {}
foreach inst [$block getInsts] {
  if {![regexp "^${prefix}(c\\d+)_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> cluster kind]} continue
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set unused 0 }
    if {[$iterm isInputSignal] && ![tie_driven $iterm]} { set unused 0 }
  }
  if {$unused} { dict lappend free $kind [list $inst $cluster] }
}
puts "eco-metal: unused spares: [join [lmap kind [lsort [dict keys $free]] {string cat "$kind [llength [dict get $free $kind]]"}] {, }]"

# take the logic cells, binned at 2 um, as the points from which a kind's reach is measured
set bin_um 2.0
set logic_points {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match $prefix* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {$bin_um * round([um [$box xCenter]] / $bin_um)}]
  set y [expr {$bin_um * round([um [$box yCenter]] / $bin_um)}]
  dict set logic_points $x,$y [list $x $y]
}
set logic_points [dict values $logic_points]
puts "eco-metal: [llength $logic_points] points of logic cells at a $bin_um um pitch"

# For each point, find the nearest cluster that still holds a kind, and the distance to it and
# to the nearest other such cluster.
proc kind_clusters {kind} {
  set places {}
  foreach entry [dict get $::free $kind] {
    lassign $entry inst cluster
    dict set places $cluster [centre [$inst findITerm Y]]
  }
  return $places
}
proc nearest_two {point places} {
  set first ""
  set first_gap ""
  set second_gap ""
  dict for {cluster at} $places {
    set gap [distance $point $at]
    if {$first_gap eq "" || $gap < $first_gap} {
      set second_gap $first_gap
      set first_gap $gap
      set first $cluster
    } elseif {$second_gap eq "" || $gap < $second_gap} {
      set second_gap $gap
    }
  }
  list $first $first_gap $second_gap
}
proc serve_points {kind} {
  set places [kind_clusters $kind]
  set served {}
  foreach point $::logic_points {
    lassign [nearest_two $point $places] cluster first_gap second_gap
    dict lappend served $cluster [list $first_gap $second_gap]
  }
  dict set ::served_by $kind $served
}

# Find how far beyond the reach bound the points that a cluster serves would lie, and how many
# of them, if the cluster gave up its last spare of a kind.
proc hole {kind cluster} {
  if {![dict exists $::served_by $kind]} { serve_points $kind }
  set served [dict get $::served_by $kind]
  set over 0.0
  set beyond 0
  if {[dict exists $served $cluster]} {
    foreach gaps [dict get $served $cluster] {
      set second_gap [lindex $gaps 1]
      if {$second_gap eq "" || $second_gap > $::reach_um} {
        incr beyond
        if {$second_gap ne ""} { set over [expr {max($over, $second_gap - $::reach_um)}] }
      }
    }
  }
  list $over $beyond
}

# Place each gate on the unused spare of its kind that costs least: its mean distance from the
# pins that the gate joins, and, where the spare is the last of its kind in its cluster, a cost
# for the logic that would then lie beyond the reach bound of that kind. Kinds are then taken
# from several clusters, and not emptied where that leaves logic out of reach.
set reach_um $::env(SPARE_REACH_UM)
set over_cost 20.0
set beyond_cost 5.0
set served_by {}
proc location {name} {
  if {[dict exists $::source $name]} { return [centre [dict get $::source $name]] }
  centre [[dict get $::chosen $name] findITerm Y]
}
set chosen {}
set used_in {}
set kind_of {}
foreach {name kind inputs} $gates {
  dict set kind_of $name $kind
  set points [lmap input $inputs {location $input}]
  if {[dict exists $gate_outputs $name]} {
    lappend points [centre [[dict get $middle [dict get $gate_outputs $name]] findITerm D]]
  }
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    utl::error FLW 955 "no unused $kind spare is left for $name"
  }
  set left {}
  foreach entry [dict get $free $kind] {
    dict incr left [lindex $entry 1]
  }
  set best ""
  foreach entry [dict get $free $kind] {
    lassign $entry inst cluster
    set at [centre [$inst findITerm Y]]
    set wire 0.0
    foreach point $points { set wire [expr {$wire + [distance $at $point]}] }
    set wire [expr {$wire / [llength $points]}]
    if {[dict get $left $cluster] == 1} {
      lassign [hole $kind $cluster] over beyond
    } else {
      lassign {0.0 0} over beyond
    }
    set cost [expr {$wire + $over_cost * $over + $beyond_cost * $beyond}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst $cluster $wire $beyond] }
  }
  lassign $best cost inst cluster wire beyond
  set last [expr {[dict get $left $cluster] == 1}]
  dict set chosen $name $inst
  dict set free $kind [lsearch -all -inline -not -index 0 [dict get $free $kind] $inst]
  if {$last} { dict unset served_by $kind }
  dict incr used_in $cluster
  puts [format "eco-metal: %-14s %-5s on %s at (%.2f, %.2f), %.1f um from its pins on average, %s" \
    $name $kind [$inst getName] {*}[centre [$inst findITerm Y]] $wire \
    [expr {$last ? "last of its kind in $cluster, $beyond points beyond reach" : "not the last in $cluster"}]]
}
puts "eco-metal: [dict size $chosen] spares from [dict size $used_in] clusters:\
  [join [lmap cluster [lsort [dict keys $used_in]] {string cat "$cluster [dict get $used_in $cluster]"}] {, }]"

# Clear dont_touch on the chosen spares and their tie nets, since the database refuses to rewire
# them otherwise, and take their inputs off the ties.
global_route -start_incremental
set patch {}
set touched {}
set tie_nets {}
dict for {name inst} $chosen {
  $inst setDoNotTouch 0
  lappend patch [list spare [$inst getName] [dict get $kind_of $name] $name]
  foreach pin $input_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    lappend tie_nets $tie
    $iterm disconnect
    lappend patch [list cut [$tie getName] [pin_name $iterm]]
  }
}
set tie_nets [lsort -unique $tie_nets]

# Cut each changed bit's input off its old net, which then feeds the gate instead.
foreach {name bit} $gate_outputs {
  set data [[dict get $middle $bit] findITerm D]
  set old [$data getNet]
  $data disconnect
  lappend patch [list cut [$old getName] [pin_name $data]]
  lappend touched $old
}

# create each gate's output net and join its inputs
proc net_of {name} {
  if {[dict exists $::source $name]} { return [[dict get $::source $name] getNet] }
  [[dict get $::chosen $name] findITerm Y] getNet
}
foreach {name kind inputs} $gates {
  set inst [dict get $chosen $name]
  set net_name rev2_$name
  if {[$block findNet $net_name] ne "NULL"} {
    utl::error FLW 956 "net $net_name is in the database already"
  }
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm Y] connect $net
  lappend patch [list create $net_name [pin_name [$inst findITerm Y]]]
  lappend touched $net
  foreach input $inputs pin [lrange $input_pins 0 [expr {[llength $inputs] - 1}]] {
    set iterm [$inst findITerm $pin]
    set source_net [net_of $input]
    $iterm connect $source_net
    lappend patch [list join [$source_net getName] [pin_name $iterm]]
    lappend touched $source_net
  }
}
foreach {name bit} $gate_outputs {
  set data [[dict get $middle $bit] findITerm D]
  set net [net_of $name]
  $data connect $net
  lappend patch [list join [$net getName] [pin_name $data]]
}
set touched [lsort -unique [concat $touched $tie_nets]]
puts "eco-metal: [llength $patch] edits, [llength $touched] nets to route again"

# write the patch list
set stream [open $::env(METAL_PATCH_LIST) w]
puts $stream "# Patch list of revision 2 on release 1.2, written by flow/eco_metal.tcl"
puts $stream "# spare INSTANCE KIND FUNCTION | cut NET PIN | create NET DRIVER | join NET PIN"
foreach entry $patch {
  puts $stream [join $entry "\t"]
}
close $stream
puts "eco-metal: patch list in $::env(METAL_PATCH_LIST)"

# Route the touched nets again without refilling the rows, so that no cell changes.
lassign [route_touched eco-metal $touched $drc_report] route_seconds markers
foreach object [concat [dict values $chosen] $tie_nets] {
  $object setDoNotTouch 1
}
set changed [changed_cells eco-metal $cells_before [cell_state]]
set opens [open_nets eco-metal $touched]

# time the result on the extracted wires
extract_all 7_metal_routed
design_slack eco-metal after
foreach {scene delay} $scenes {
  puts [format "eco-metal: %s WNS at %s: %.1f ps before, %.1f ps after" [expr {$delay eq "max" ? "setup" : "hold"}] \
    $scene [dict get $slack_before $scene] [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
}
foreach {name bit} $gate_outputs {
  set pin [get_pins [pin_name [[dict get $middle $bit] findITerm D]]]
  foreach {scene delay} $scenes {
    set worst ""
    foreach end [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1] {
      set worst [get_property $end slack]
    }
    puts "eco-metal: [get_full_name $pin] [expr {$delay eq "max" ? "setup" : "hold"}] at $scene: [format_slack $worst]"
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

if {$changed || $opens || $markers} {
  utl::error FLW 957 "the change altered $changed cells, left $opens touched nets open and $markers router markers"
}
