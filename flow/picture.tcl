# Layout picture

source [file join [file dirname [info script]] read_lefs.tcl]
read_def $::env(PICTURE_DEF)

# find the unit of every cell, gates by the registers they feed
source [file join [file dirname [info script]] units.tcl]
set block [ord::get_db_block]
set unit_of [unit_of_cells $block]

# pick a colour for each unit
# The viewer fixes the colour of each highlight group, so the legend names the same colour. The
# units with the most cells take the bright groups, and units that touch get different hues.
set unit_colours {
  u_setup        {0 green}
  u_decoder      {1 yellow}
  u_height_store {7 blue}
  u_walker       {3 magenta}
  u_lane         {4 red}
  u_assembler    {2 cyan}
  u_ring         {6 dark_magenta}
}

# Show the cells by unit and the SRAM outlines. Wires, supply straps, fill and taps are left
# out, since at this size they hide which unit a region belongs to.
proc take_picture {} {
  global block unit_of unit_colours
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true

  # colour the cells and macros
  set count 0
  dict for {inst unit} $unit_of {
    if {![dict exists $unit_colours $unit]} continue
    gui::highlight_inst [$inst getName] [lindex [dict get $unit_colours $unit] 0]
    incr count
  }
  puts "picture: $count cells and macros coloured by unit"

  # Select the SRAMs as well, since the selection draws a brighter outline than the highlight.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { gui::selection_add_inst [$inst getName] }
  }

  # mark each spare cluster at the centre of its cells
  set dbu [$block getDefUnits]
  set clusters {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  dict for {cluster points} $clusters {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    gui::add_label [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}] "\u25c6" "center" white 9
  }
  puts "picture: [dict size $clusters] spare clusters marked"

  # mark the spares that a patch list names as used
  set used 0
  if {[info exists ::env(PICTURE_PATCH_LIST)] && $::env(PICTURE_PATCH_LIST) ne ""} {
    set stream [open $::env(PICTURE_PATCH_LIST)]
    while {[gets $stream line] >= 0} {
      set fields [split $line "\t"]
      if {[lindex $fields 0] ne "spare"} continue
      set box [[$block findInst [lindex $fields 1]] getBBox]
      gui::add_label [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] "\u25cf" "center" orange 9
      incr used
    }
    close $stream
    puts "picture: $used spares used by the patch marked"
  }

  # write the legend east of the die
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set margin [expr {0.27 * $width}]
  set step [expr {$height / 10}]
  set x [expr {$width + 0.08 * $margin}]
  set y [expr {$height - $step}]
  dict for {unit colour} $unit_colours {
    gui::add_label $x $y "\u25a0" "left center" [lindex $colour 1] 14
    gui::add_label [expr {$x + 0.11 * $margin}] $y [string range $unit 2 end] "left center" white 14
    set y [expr {$y - $step}]
  }
  if {[dict size $clusters]} {
    gui::add_label $x $y "\u25c6" "left center" white 14
    gui::add_label [expr {$x + 0.11 * $margin}] $y "spare cluster" "left center" white 14
    set y [expr {$y - $step}]
  }
  if {$used} {
    gui::add_label $x $y "\u25cf" "left center" orange 14
    gui::add_label [expr {$x + 0.11 * $margin}] $y "spare used" "left center" white 14
  }

  save_image -area [list 0 0 [expr {$width + $margin}] $height] -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  puts "picture: wrote $::env(PICTURE_PNG)"
}
gui::show "take_picture" false
