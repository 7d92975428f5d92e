# Units of the flat netlist

set ::dmt_units {u_setup u_decoder u_height_store u_walker u_lane u_assembler u_ring}

proc unit_is_state {inst} {
  expr {[[$inst getMaster] getType] eq "BLOCK" || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]]}
}

proc unit_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return NULL
}

# Registers and macros belong to the unit their name begins with. The flat netlist names no
# logic, so each gate counts with the unit whose registers it feeds, and failing that with the
# unit whose registers feed it. Fill, taps and cells that reach no register count as top.
# Where prefixes nest, the last one listed that matches wins.
proc unit_of_cells {block {prefixes ""}} {
  if {$prefixes eq ""} { set prefixes $::dmt_units }
  set unit_of {}
  set queue {}
  foreach inst [$block getInsts] {
    if {![unit_is_state $inst]} continue
    set unit top
    foreach prefix $prefixes {
      if {[string match "${prefix}.*" [$inst getName]]} { set unit $prefix }
    }
    dict set unit_of $inst $unit
    lappend queue $inst
  }
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set unit [dict get $unit_of $inst]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set driver [unit_driver $iterm]
        if {$driver eq "NULL" || [dict exists $unit_of $driver] || [unit_is_state $driver]} continue
        dict set unit_of $driver $unit
        lappend next $driver
      }
    }
    set queue $next
  }
  foreach inst [$block getInsts] {
    if {[dict exists $unit_of $inst]} continue
    set frontier [list $inst]
    set found top
    for {set depth 0} {$depth < 32 && $found eq "top" && [llength $frontier]} {incr depth} {
      set next {}
      foreach current $frontier {
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} continue
          set driver [unit_driver $iterm]
          if {$driver eq "NULL"} continue
          if {[dict exists $unit_of $driver]} {
            set found [dict get $unit_of $driver]
          } else {
            lappend next $driver
          }
        }
      }
      set frontier $next
    }
    dict set unit_of $inst $found
  }
  return $unit_of
}
