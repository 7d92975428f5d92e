# Hold ends by group

# the unit of an instance or port, taken from its name
proc hold_group {name} {
  if {[regexp {^(u_[a-z_]+)[.]} $name -> unit]} { return $unit }
  if {[string first / $name] < 0} { return port }
  return top
}

# the kind of an end pin: scan input, data input, SRAM input or output port
proc hold_end_kind {name} {
  if {[string first / $name] < 0} { return port }
  set pin [lindex [split $name /] end]
  if {$pin eq "SI"} { return scan }
  if {[string match *u_macro/* $name]} { return sram }
  return data
}

# Write a table of the ends under the hold margin in every scene, grouped by scene, start
# clock and unit, end clock, unit and pin kind, and print one summary line a scene.
proc report_hold_ends {stage margin} {
  set rows {}
  set path $::env(DMT_REPORTS)/hold_$stage.rpt
  foreach scene [get_scenes] {
    set scene_name [get_name $scene]
    set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin]
    set count 0
    set worst ""
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      set start_clock [get_property $end startpoint_clock]
      set end_clock [get_property $end endpoint_clock]
      set key [list $scene_name [get_name $start_clock] [hold_group $start] \
        [get_name $end_clock] [hold_group $finish] [hold_end_kind $finish]]
      if {![dict exists $rows $key]} { dict set rows $key [list 0 $slack 0.0] }
      lassign [dict get $rows $key] ends_in worst_in deficit
      dict set rows $key [list [incr ends_in] [expr {min($worst_in, $slack)}] \
        [expr {$deficit + $margin - $slack}]]
      incr count
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts [format "hold: %s %s: %d ends under %.1f ps, worst %s ps" $stage $scene_name $count $margin \
      [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
  }

  set stream [open $path w]
  puts $stream [format "%-12s %-9s %-15s %-9s %-15s %-5s %6s %9s %9s" \
    scene launch from capture to pin ends worst deficit]
  foreach entry [lsort -integer -decreasing -index 0 [lmap {key value} $rows {list [lindex $value 0] $key $value}]] {
    lassign $entry ends group value
    lassign $value count worst deficit
    puts $stream [format "%-12s %-9s %-15s %-9s %-15s %-5s %6d %9.1f %9.1f" {*}$group $count $worst $deficit]
  }
  close $stream
  puts "hold: $stage table in $path"
}
