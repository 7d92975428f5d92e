# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# SDFH has the D flop's pins plus SE and SI, so swapMaster can't take it: rebuild each flop
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} continue
  set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 902 "no scan twin for $name"
  }
  set inst_name [$inst getName]
  set scan [odb::dbInst_create $block $master "${inst_name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan rename $inst_name
  incr count
}
puts "scan: $count flops replaced by scan flops"
