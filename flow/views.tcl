# Hand-off views

set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "views: $corner from $::env(VIEWS_DEF)"

# read the final layout
source [file join [file dirname [info script]] read_lefs.tcl]
read_def $::env(VIEWS_DEF)

# The technology LEF gives the cuts no resistance, so take the platform's via values
# (kilohms in setRC.tcl) before extracting, as the sign-off extraction does.
if {[info exists ::env(VIEWS_EXTRACT)]} {
  set rc [open $platform/setRC.tcl]
  set cuts [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $rc]]
  close $rc
  foreach {line layer kilohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
  }
  puts "views: resistance of [expr {[llength $cuts] / 3}] cut layers from setRC.tcl"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/dmt_$corner.spef
  puts "views: wrote dmt_$corner.spef"
  exit
}

# read one corner only, so that each view keeps its own delays
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
source $platform/setRC.tcl

# Read the parasitics ahead of the constraints: the port budgets count from
# the register nearest the mean clock arrival, which must be found on the
# extracted clock wires, as sign-off finds it.
read_spef $out/dmt_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
puts "views: constraints $::env(VIEWS_SDC)"

# constraints as the block was timed
if {[info exists ::env(VIEWS_WRITE_SDC)]} {
  write_sdc -no_timestamp $out/$::env(VIEWS_WRITE_SDC)
  puts "views: wrote $::env(VIEWS_WRITE_SDC)"
  exit
}

# the timing model of this corner, on the parasitics of the views
write_timing_model -library_name dmt_$corner -cell_name dmt $out/dmt_$corner.lib
puts "views: wrote dmt_$corner.lib"

# the abstract, once
if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $out/dmt.lef
  puts "views: wrote dmt.lef"
}
