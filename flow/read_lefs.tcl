# Technology, cell and macro LEFs

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef_vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${lef_vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
