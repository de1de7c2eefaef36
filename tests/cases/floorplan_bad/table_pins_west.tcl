# Function table turned back to R0 in the same place, its pins towards the west edge.
set table [[ord::get_db_block] findInst u_lookup.u_ftable.u_macro]
set box [$table getBBox]
set corner [list [$box xMin] [$box yMin]]
$table setPlacementStatus PLACED
$table setOrient R0
$table setLocation {*}$corner
