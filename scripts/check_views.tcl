# Hand-off views read back

proc fail {text} {
  puts "views: FAIL $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path, or it is empty"
  }
  return $path
}

set part [setting VIEWS_PART]
set views [setting VIEWS_DIR]
set platform $::env(FLOW_HOME)/platforms/asap7

# the abstract, read as a library in openroad
if {$part eq "lef"} {
  read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
  read_lef [readable $views/dmt.lef]
  set master [[ord::get_db] findMaster dmt]
  if {$master eq "NULL"} {
    fail "dmt.lef holds no macro dmt"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  proc microns {value} { return [expr {double($value) / $::dbu}] }
  puts "lef-macro [$master getName] [$master getType] [microns [$master getWidth]] [microns [$master getHeight]]"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts "lef-pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName]\
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
      }
    }
  }
  foreach box [$master getObstructions] {
    puts "lef-obstruction [[$box getTechLayer] getName]\
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
  exit 0
}

# every other part runs in the timer at one corner
set corner [setting VIEWS_CORNER]
set work [setting VIEWS_WORK]
set sram_libraries [list $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeram_256x128.lib]

# write the figures of every port under the conditions that the model was written in
proc port_figures {} {
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts "port $name $direction $setup $hold"
  }
}

# name the path's SRAMs, whose views are typical only
proc path_srams {path_end} {
  set srams {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
      lappend srams [get_full_name $cell]
    }
  }
  return [lsort -unique $srams]
}

proc worst_path {kind args} {
  set ends [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    puts "path $kind none"
    return
  }
  set path_end [lindex $ends 0]
  set srams [path_srams $path_end]
  puts "path $kind [get_property $path_end slack]\
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]\
    srams [expr {[llength $srams] ? [join $srams ,] : "none"}]"
}

# the Liberty model, inside a top that only connects its ports
if {$part eq "model"} {
  read_liberty [readable $views/dmt_$corner.lib]
  set cell [get_lib_cells -quiet */dmt]
  if {![llength $cell]} {
    fail "dmt_$corner.lib holds no cell dmt"
  }
  puts "model-area [get_property $cell area]"
  read_verilog [readable $work/model_top.v]
  link_design dmt_model_top
  read_sdc [readable $work/conditions_model.sdc]
  port_figures
  exit 0
}

# the flat netlist with the kit's cells at this corner, the files that the views were written from
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [readable $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  read_liberty [readable $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
  foreach group {SIMPLE AO OA} {
    read_liberty [readable $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz]
  }
}
foreach liberty $sram_libraries {
  read_liberty [readable $liberty]
}
read_verilog [readable $views/dmt.v]
link_design dmt
read_spef [readable $views/dmt_$corner.spef]

# count the drivers of loaded nets that the parasitics miss
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
  fail "cannot read the parasitic annotation report"
}
set loaded 0
foreach line [split $annotation "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net]] > 1} {
    incr loaded
  }
}
puts "spef-unannotated $bare $loaded"

# block timing of each port, and the clock latency from the pin, under the model's conditions
if {$part eq "flat"} {
  set area 0.0
  foreach cell [get_cells *] {
    set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
  }
  puts "flat-area $area"
  read_sdc [readable $work/conditions_flat.sdc]
  port_figures
  foreach port [split [setting VIEWS_PATH_PORTS] ","] {
    puts "path-port $port"
    if {[get_property [get_ports $port] direction] eq "input"} {
      worst_path max -from [get_ports $port]
      worst_path min -from [get_ports $port]
    } else {
      worst_path max -to [get_ports $port]
      worst_path min -to [get_ports $port]
    }
  }

  # mean arrival at the registers, midway between early and late, which the port budgets count from
  foreach clock {clk ring_clk} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      incr count
    }
    puts "mean-latency $clock [expr {$total / $count}] $count"
  }

  # The model states the clock latency without the derates, over every sink, SRAMs included.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells {fakeram7_128x64/* fakeram_256x128/*}]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells {fakeram7_128x64/* fakeram_256x128/*}]
  foreach clock {clk ring_clk} {
    set early {}
    set late {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    puts "latency $clock [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $late]"
  }
  exit 0
}

# the hand-off constraints of one mode, as they stand
if {$part eq "sdc"} {
  set mode [setting VIEWS_MODE]
  read_sdc [readable $views/dmt_$mode.sdc]
  puts "clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"

  # arrival at each port-budget reference pin against the mean arrival that sign-off follows at this corner
  foreach pin [split [setting VIEWS_REFERENCE_PINS] ","] {
    set reference [get_pins $pin]
    set clock [get_full_name [get_property $reference clocks]]
    set total 0.0
    set count 0
    foreach register [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[string match fakeram* [get_property [get_cells -of_objects $register] ref_name]]} continue
      set total [expr {$total + ([get_property $register arrival_min_rise] + [get_property $register arrival_max_rise]) / 2.0}]
      incr count
    }
    set arrival [expr {([get_property $reference arrival_min_rise] + [get_property $reference arrival_max_rise]) / 2.0}]
    puts "reference $pin $arrival [expr {$total / $count}]"
  }
  puts "setup [worst_slack -max]"
  puts "hold [worst_slack -min]"
  worst_path max
  worst_path min
  exit 0
}

fail "unknown part $part"
