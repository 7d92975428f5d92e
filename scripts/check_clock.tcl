# Clock insertion delay and skew check

proc fail {text} {
  puts "clock: FAIL $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set design [setting CLOCK_DESIGN]
set spef [setting CLOCK_SPEF]
set sdc [setting CLOCK_SDC]
set top [setting CLOCK_TOP dmt]
set clock_name [setting CLOCK_NAME clk]
set clock_port [setting CLOCK_PORT clk]
set macro_pattern [setting CLOCK_MACROS fakeram*]
set latency_limit [setting CLOCK_LATENCY_LIMIT_PS 350]
set skew_limit [setting CLOCK_SKEW_LIMIT_PS 80]
set platform $::env(FLOW_HOME)/platforms/asap7
puts "clock: $design with $spef and $sdc at SS"

# read the technology, cells and macros
read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [readable $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef [setting CLOCK_MACRO_LEFS " "] {
  read_lef [readable $lef]
}
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]
if {[llength $libraries] != 15} {
  fail "found [llength $libraries] SS Liberty files of the three Vts, not 15"
}
foreach liberty [concat $libraries [setting CLOCK_MACRO_LIBS " "]] {
  read_liberty [readable $liberty]
}

# read the layout or netlist, the parasitics and the functional constraints
if {[string match *.def $design]} {
  read_def [readable $design]
} else {
  read_verilog [readable $design]
  link_design $top
}
read_spef [readable $spef]
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc [readable $sdc]
set_propagated_clock [all_clocks]

# require parasitics on every net of the clock network
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "cannot read the parasitic annotation report"
}
set bare_drivers {}
foreach line [split $annotation "\n"] {
  dict set bare_drivers [string trim $line] 1
}
set clock_nets [sta::find_all_clk_nets]
set bare 0
foreach net $clock_nets {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers [$bterm getName] }
  }
  foreach driver $drivers {
    if {[dict exists $bare_drivers $driver]} {
      incr bare
      if {$bare <= 5} { puts "clock: no parasitics on the clock net [$net getName]" }
    }
  }
}
if {$bare} {
  fail "$bare clock nets carry no parasitics from $spef"
}
puts "clock: parasitics on all [llength $clock_nets] clock nets"

# collect the sinks of the clock, registers and macros apart
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
  fail "the constraints define no clock $clock_name"
}
set port [lindex [get_property $clock sources] 0]
if {$port eq "" || [get_full_name $port] ne $clock_port} {
  fail "clock $clock_name does not start at the port $clock_port"
}
set port_arrival [get_property [sta::get_port_pin [get_ports $clock_port]] arrival_max_rise]
if {![string is double -strict $port_arrival]} {
  fail "no arrival at the port $clock_port"
}

set register_sinks {}
set macro_sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e9} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set entry [list [expr {$arrival - $port_arrival}] [get_full_name $pin] $cell]
  if {[string match $macro_pattern $cell]} {
    lappend macro_sinks $entry
  } else {
    lappend register_sinks $entry
  }
}
if {![llength $register_sinks]} {
  fail "no register is clocked by $clock_name"
}
puts "clock: [llength $register_sinks] register clock pins and [llength $macro_sinks] macro clock pins on $clock_name"

# measure the latency from the port to each sink and the spread over the registers
set register_sinks [lsort -real -index 0 $register_sinks]
set earliest [lindex $register_sinks 0]
set latest [lindex $register_sinks end]
set total 0.0
foreach entry $register_sinks {
  set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $register_sinks]}]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "clock: registers: latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  [lindex $earliest 0] [lindex $latest 0] $mean $skew]
puts [format "clock: earliest %s (%s) at %.1f ps" [lindex $earliest 1] [lindex $earliest 2] [lindex $earliest 0]]
puts [format "clock: latest   %s (%s) at %.1f ps" [lindex $latest 1] [lindex $latest 2] [lindex $latest 0]]
set longest [lindex $latest 0]
foreach entry [lsort -real -index 0 $macro_sinks] {
  lassign $entry latency name cell
  puts [format "clock: macro %s (%s) at %.1f ps, %+.1f ps from the register mean" $name $cell $latency [expr {$latency - $mean}]]
  set longest [expr {max($longest, $latency)}]
}

set failures 0
if {$longest > $latency_limit} {
  puts [format "clock: FAIL insertion delay %.1f ps is above %s ps" $longest $latency_limit]
  incr failures
}
if {$skew > $skew_limit} {
  puts [format "clock: FAIL register skew %.1f ps is above %s ps" $skew $skew_limit]
  incr failures
}
if {$failures} {
  exit 1
}
puts [format "clock: PASS insertion delay %.1f ps (limit %s), skew %.1f ps (limit %s)" \
  $longest $latency_limit $skew $skew_limit]
