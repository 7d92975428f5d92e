# Before the clock tree

set block [ord::get_db_block]

# Take the SRAM clock pins off the tree builder's view; the tree would put them on a
# macro tree of their own, far ahead of the registers. They join the register tree later.
set ::dmt_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend ::dmt_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts: [llength $::dmt_sram_clocks] SRAM clock pins set aside"

# estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# double width and spacing for the trunk from the pin at the corner
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
