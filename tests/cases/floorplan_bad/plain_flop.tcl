# One scan flop rebuilt as a plain DFFHQNx1 on its functional nets.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
  foreach pin {CLK D QN} net $nets {
    [$flop findITerm $pin] connect $net
  }
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  break
}
