# Lane register fanout

# read the settings of the layout flow
proc flow_setting {name} {
  set stream [open [file join [file dirname [info script]] .. flow config.mk]]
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

set def $::env(FANOUT_DEF)
set report $::env(FANOUT_REPORT)
set limit [flow_setting LANE_MAX_FANOUT]
set pattern [flow_setting LANE_REGISTERS]
puts "fanout: reading $def"

source [file join [file dirname [info script]] .. flow read_lefs.tcl]
read_def $def
set block [ord::get_db_block]

# count the loads on each lane register's own output net
set rows {}
set over 0
set worst 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![regexp $pattern $name]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { incr loads }
    }
    incr loads [$net getBTermCount]
  }
  lappend rows [list $name $loads]
  if {$loads > $limit} { incr over }
  if {$loads > $worst} { set worst $loads }
}
if {![llength $rows]} {
  puts "fanout: FAIL no lane register matches $pattern"
  exit 1
}

set stream [open $report w]
puts $stream "lane registers: [llength $rows], limit $limit, largest fanout $worst, over the limit $over"
foreach row [lsort -integer -decreasing -index 1 $rows] {
  puts $stream [format "%5d  %s" [lindex $row 1] [lindex $row 0]]
}
close $stream
# A report from before cloning only records the count that cloning starts from.
if {[info exists ::env(FANOUT_STAGE)]} {
  puts "fanout: $::env(FANOUT_STAGE): [llength $rows] lane registers, largest fanout $worst, $over over $limit, not judged"
  exit 0
}
puts "fanout: [llength $rows] lane registers, largest fanout $worst, $over over $limit"
if {$over} {
  puts "fanout: FAIL"
  exit 1
}
puts "fanout: PASS"
