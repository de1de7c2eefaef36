# hdr_valid moved from the west edge to the north edge.
set block [ord::get_db_block]
set bterm [$block findBTerm hdr_valid]
set layer [[[ord::get_db] getTech] findLayer M5]
set die [$block getDieArea]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer 10000 [expr {[$die yMax] - 400}] 10024 [$die yMax]
$pin setPlacementStatus PLACED
