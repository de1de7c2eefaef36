# Bad case for make eco-frozen-check-bad: one memory mirrored about its vertical axis in place.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient MY
  $inst setPlacementStatus $status
  break
}
