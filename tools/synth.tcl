# dmt synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# read the slow corner, LVT first, macros last
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty {*}$cell_libs
read_liberty $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x128.lib
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# bar the platform's narrow cells, DFFHQx4 (no scan twin), scan and falling-edge flops
set_dont_use {*xp*_ASAP7_* *x1p*_ASAP7_* DFFHQx4_* SDF* DFFL* DHL* DLL* ICG*}

# keep flops in LVT
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

set_thread_count $::env(SYNTH_THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# hold the instantiated clock gates, also where always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort high -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/synth.v
