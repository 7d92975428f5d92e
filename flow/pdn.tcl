# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Stack the rails straight up to M9 straps, which are the block's supply pins. Stacks of at
# most eight cut columns bring the drop under 3% and leave most of M3 to M7 to signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.5 -pitch $::env(PDN_M9_PITCH_UM) \
  -offset $::env(PDN_M9_OFFSET_UM) -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}

# Space the cuts of every array 78 nm apart. pdngen's own V6 arrays leave 34 nm between cuts,
# and the deck wants 45 nm. The other layers keep their wider rule pitch.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 8 -cut_pitch {0.078 0.078}

# join the SRAMs' M4 supply pins to the M9 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeram_256x128} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch {0.078 0.078}
pdngen

# Draw the M8 straps by hand, because pdngen counts rails under any M8 strap as cut off
# from M9. Each strap is 0.32 um wide and centred on a rail of its own net, so it lands on
# that net's stacks and clears the other net's stacks 0.27 um away. Straps stop short of the
# SRAMs, whose supply pins are on another pitch.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set m8 [[[ord::get_db] getTech] findLayer M8]
set half_width [expr {round(0.16 * $dbu)}]
set pitch [expr {round(5.4 * $dbu)}]
set keepout [expr {round(2 * $dbu)}]

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}

foreach net_name {VSS VDD} offset {1.35 4.05} {
  set net [$block findNet $net_name]
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
        lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set rails [lsort -integer -unique $rails]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  for {set target [expr {[$core yMin] + round($offset * $dbu)}]} {$target < [$core yMax]} {incr target $pitch} {
    set y [lindex $rails 0]
    foreach rail $rails {
      if {abs($rail - $target) < abs($y - $target)} { set y $rail }
    }
    set spans [list [list [$core xMin] [$core xMax]]]
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if {$y + $half_width <= $by0 || $y - $half_width >= $by1} continue
      set cut {}
      foreach span $spans {
        lassign $span x0 x1
        if {$bx0 > $x0} { lappend cut [list $x0 [expr {min($x1, $bx0)}]] }
        if {$bx1 < $x1} { lappend cut [list [expr {max($x0, $bx1)}] $x1] }
      }
      set spans $cut
    }
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 - $x0 < $pitch} continue
      odb::dbSBox_create $swire $m8 $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}] STRIPE
      incr count
    }
  }
  puts "pdn: $count M8 straps on $net_name"
}

# leave nothing for the flow's own pdngen call to build
pdngen -reset
