# A flop moved next to the policy table, inside its 2 um halo.
set block [ord::get_db_block]
set policy [$block findInst u_dispatch.u_policy.u_macro]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[[$policy getBBox] xMax] + 270}] [[$policy getBBox] yMin]
    break
  }
}
