# Patched spare cells with an unlisted spare wired in

proc planted {text} {
  puts "metal-spare-bad: $text"
}

proc stop {text} {
  puts "metal-spare-bad: FAIL $text"
  exit 1
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

set root [file normalize [file join [file dirname [info script]] .. ..]]
set stream [open [file join $root flow spare.mk]]
if {![regexp -line {^export\s+SPARE_PREFIX\s*\??=\s*(\S+)} [read $stream] -> prefix]} {
  stop "flow/spare.mk sets no SPARE_PREFIX"
}
close $stream

# read the spares that the patch list uses
set stream [open $::env(SPARE_PATCH_LIST)]
set listed {}
foreach line [split [read $stream] \n] {
  if {[regexp {^spare\t([^\t]+)\t} $line -> name]} { lappend listed $name }
}
close $stream
if {![llength $listed]} {
  stop "the patch list $::env(SPARE_PATCH_LIST) uses no spare"
}
puts "metal-spare-bad: the patch list uses [llength $listed] spares"

source [file join [file dirname [info script]] .. .. flow read_lefs.tcl]
read_def $::env(SPARE_GOOD_DEF)
set block [ord::get_db_block]
puts "metal-spare-bad: read $::env(SPARE_GOOD_DEF)"

# collect the unused spares that the patch list leaves alone, by kind and cluster
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^${prefix}c(\\d{3})_(\[a-z0-9\]+)_\\d+$" $name -> cluster kind]} continue
  if {$kind eq "tie" || $name in $listed} continue
  set output [output_of $inst]
  if {$output ne "NULL" && [$output getNet] eq "NULL"} {
    dict lappend free $kind [list $name $cluster]
  }
}
foreach kind {nand2 nor2} {
  if {![dict exists $free $kind]} {
    stop "the good layout has no unused $kind spare outside the patch list"
  }
}

# wire an unlisted nand2 into an unlisted nor2 of the same cluster, as a patch that forgot to list them
lassign [lindex [lsort -index 0 [dict get $free nand2]] 0] driver_name cluster
set receivers [lsearch -all -inline -exact -index 1 [lsort -index 0 [dict get $free nor2]] $cluster]
if {![llength $receivers]} {
  stop "cluster ${prefix}c$cluster has no unused nor2 spare outside the patch list"
}
set driver [$block findInst $driver_name]
set receiver [$block findInst [lindex $receivers 0 0]]
set wire [odb::dbNet_create $block metal_bad_wire]
[output_of $driver] connect $wire
set iterm [$receiver findITerm A]
set tie_net [[$iterm getNet] getName]
$iterm disconnect
$iterm connect $wire
planted "output of $driver_name put on new net metal_bad_wire, which drives input A of [$receiver getName] in place of tie net $tie_net"

# take a listed spare's output off its net
set victim [$block findInst [lindex $listed 0]]
if {$victim eq "NULL"} {
  stop "the patch list uses [lindex $listed 0], which is not in the good layout"
}
set output [output_of $victim]
if {$output eq "NULL" || [$output getNet] eq "NULL"} {
  stop "[$victim getName] of the patch list drives no net in the good layout"
}
set net_name [[$output getNet] getName]
$output disconnect
planted "output of [$victim getName] taken off $net_name"

write_def $::env(SPARE_BAD_DEF)
puts "metal-spare-bad: wrote $::env(SPARE_BAD_DEF)"
