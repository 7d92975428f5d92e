# Steps of the ECOs on the routed database

# extract the routed wires and time every scene with them
proc extract_all {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_spef -name extracted $spef
}

# Time both modes on the extracted wires: func in the flow's corners, shift in scenes of its own.
proc time_routed_design {name} {
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(DMT_SDC_PATH)
  read_sdc -mode shift $::env(DMT_SHIFT_SDC_PATH)
  source $::env(DMT_FLOW_DIR)/repair_limits.tcl
  extract_all $name
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) -spef extracted
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef extracted
  set_mode func
}

# Take the wires off the given nets, route them again in the incremental global routing that is
# open, and fill the rows again.
proc route_again {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route {*}$route_args
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
