# Spare cells with five faults

proc planted {text} {
  puts "spare-bad: $text"
}

proc centre_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0}
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  $iterm getNet
}

set root [file normalize [file join [file dirname [info script]] .. ..]]
set stream [open [file join $root flow spare.mk]]
if {![regexp -line {^export\s+SPARE_PREFIX\s*\??=\s*(\S+)} [read $stream] -> prefix]} {
  puts "spare-bad: FAIL flow/spare.mk sets no SPARE_PREFIX"
  exit 1
}
close $stream

source [file join [file dirname [info script]] .. .. flow read_lefs.tcl]
read_def $::env(SPARE_GOOD_DEF)
set block [ord::get_db_block]
puts "spare-bad: read $::env(SPARE_GOOD_DEF)"

# collect the spares by kind, and the scan flops of the design
set by_kind {}
set clusters {}
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp "^${prefix}c(\\d{3})_(\[a-z0-9\]+)_\\d+$" $name -> cluster kind]} {
    if {$kind ne "tie"} {
      dict lappend by_kind $kind $name
      dict lappend clusters $cluster $inst
    }
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
dict for {kind names} $by_kind {
  dict set by_kind $kind [lmap name [lsort $names] {$block findInst $name}]
}
foreach kind {nand2 inv reg xor2} {
  if {![dict exists $by_kind $kind]} {
    puts "spare-bad: FAIL the good layout has no $kind spare"
    exit 1
  }
}
if {[llength [dict get $by_kind reg]] < 2 || ![llength $flops]} {
  puts "spare-bad: FAIL the good layout has too few registers"
  exit 1
}

# take one spare input off its tie net
set victim [lindex [dict get $by_kind nand2] 0]
set iterm [$victim findITerm B]
set tie_net [[$iterm getNet] getName]
$iterm disconnect
planted "input B of [$victim getName] taken off $tie_net and left unconnected"

# connect one spare output to the input net of a logic cell
set logic_net NULL
foreach flop $flops {
  set net [net_of $flop D]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    set logic_net $net
    break
  }
}
if {$logic_net eq "NULL"} {
  puts "spare-bad: FAIL no register of the design has a signal on its D input"
  exit 1
}
set victim [lindex [dict get $by_kind inv] 0]
[$victim findITerm Y] connect $logic_net
planted "output Y of [$victim getName] put on [$logic_net getName], the D net of [$flop getName]"

# put one spare register's clock on a clock net of the design
set victim [lindex [dict get $by_kind reg] 0]
set clock_net [net_of [lindex $flops 0] CLK]
set iterm [$victim findITerm CLK]
$iterm disconnect
$iterm connect $clock_net
planted "CLK of [$victim getName] put on [$clock_net getName], the clock of [[lindex $flops 0] getName]"

# put another spare register's scan input on a scan-chain net
set victim [lindex [dict get $by_kind reg] end]
set scan_flop [lindex $flops end]
set scan_net [net_of $scan_flop SI]
set iterm [$victim findITerm SI]
$iterm disconnect
$iterm connect $scan_net
planted "SI of [$victim getName] put on [$scan_net getName], the scan input of [$scan_flop getName]"

# remove the xor2 spares of the clusters in the western third of the core
set core [$block getCoreArea]
set west_edge [expr {[$core xMin] + [$core dx] / 3.0}]
set removed 0
set western 0
dict for {cluster members} $clusters {
  set sum 0.0
  foreach inst $members {
    set sum [expr {$sum + [centre_x $inst]}]
  }
  if {$sum / [llength $members] >= $west_edge} continue
  incr western
  foreach inst $members {
    if {[regexp "_xor2_\\d+$" [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
planted "$removed xor2 spares removed from the $western clusters in the western third of the core"

write_def $::env(SPARE_BAD_DEF)
puts "spare-bad: wrote $::env(SPARE_BAD_DEF)"
