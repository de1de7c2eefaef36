# Bad case for make eco-frozen-check-bad: one memory moved one placement site east.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
  $inst setPlacementStatus $status
  break
}
