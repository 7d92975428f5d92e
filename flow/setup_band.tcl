# Setup in its band

source $::env(DMT_FLOW_DIR)/post_global_place.tcl
source $::env(DMT_FLOW_DIR)/units.tcl

set block [ord::get_db_block]
set margin [expr {round([lindex $::env(SPARE_MACRO_HALO) 0] * [$block getDefUnits])}]

# find the east edge of the height-store column
set column_east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set x [[$inst getBBox] xMax]
  if {$column_east eq "" || $x > $column_east} { set column_east $x }
}

# At 892 ps global placement leaves about a fifth of setup's cell area west of the column, among
# the decoder, though setup's band starts at the column. Mirror those cells across the column's
# east edge, so that repair and detailed placement start from the band with their spread kept.
set moved 0
dict for {inst unit} [unit_of_cells $block] {
  if {$unit ne "u_setup" || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  if {$x >= $column_east} continue
  $inst setLocation [expr {$column_east + $margin + $column_east - $x}] $y
  incr moved
}
puts "band: $moved setup cells mirrored east of the height store"

# spread the mirrored cells again from where they stand
global_placement -incremental -routability_driven -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
