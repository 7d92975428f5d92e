# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# find the unit of every cell, gates by the registers they feed
source [file join [file dirname [info script]] units.tcl]
set block [ord::get_db_block]
set unit_of [unit_of_cells $block]

# Colour the cells by unit and show the macros, pins and the wires on M6 and M7. The lower
# wires, the supply straps and the fill cells are left out, since they would cover the rest.
# The legend stands in a margin east of the die, in the colours of the highlight groups.
proc take_picture {} {
  global block unit_of
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Labels" visible true
  dict for {inst unit} $unit_of {
    set group [lsearch -exact $::dmt_units $unit]
    if {$group >= 0} { gui::highlight_inst [$inst getName] $group }
  }

  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set margin [expr {0.25 * $width}]
  set step [expr {$height / 10}]
  set y [expr {$height - $step}]
  foreach unit $::dmt_units colour {green yellow cyan magenta red dark_green dark_magenta} {
    gui::add_label [expr {$width + 0.12 * $margin}] $y [string range $unit 2 end] "left center" $colour 14
    set y [expr {$y - $step}]
  }
  save_image -area [list 0 0 [expr {$width + $margin}] $height] -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show "take_picture" false
