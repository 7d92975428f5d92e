# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# Colour the cells by unit and show the macros, pins and the wires on M6 and M7. The lower
# wires, the supply straps and the fill cells are left out, since they would cover the rest.
proc take_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  set group 0
  foreach unit {u_setup u_decoder u_height_store u_walker u_lane u_assembler u_ring} {
    select -type Inst -name "$unit.*" -highlight $group
    incr group
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show "take_picture" false
