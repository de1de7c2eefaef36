# Bad case for make eco-frozen-check-bad: the last shape of the VSS grid removed.
set block [ord::get_db_block]
set net [$block findNet VSS]
set swire [lindex [$net getSWires] end]
set box [lindex [$swire getWires] end]
odb::dbSBox_destroy $box
