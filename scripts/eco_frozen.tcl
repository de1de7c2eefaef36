# What the revision's physical ECO must leave as the base had it, written as sorted text so that two layouts can
# be compared line by line: every macro (master, origin, orientation, placement status) and the supply grid
# (every shape of every special wire, by net, layer or via, and box, in database units). Sign-off's [frozen]
# section keeps the clock tree, the pins and the outline; this dump shows the macros and the grid unchanged.
# Inputs: FROZEN_DB, the database; FROZEN_OUT, the text file; CHECK_CASE, a script that damages the database
# in memory first (tests/cases/eco_frozen_bad), for the check's bad cases.
read_db $::env(FROZEN_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

set lines {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  lappend lines "macro [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  incr macros
}
set shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL" || $via eq ""} { set via [$box getBlockVia] }
        set what "via [$via getName]"
      } else {
        set what "layer [[$box getTechLayer] getName]"
      }
      lappend lines "grid [$net getName] $what [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr shapes
    }
  }
}
if {$macros == 0 || $shapes == 0} {
  puts "FAIL $::env(FROZEN_DB): $macros macros and $shapes grid shapes, so the dump would compare nothing"
  exit 1
}
set channel [open $::env(FROZEN_OUT) w]
puts $channel [join [lsort $lines] \n]
close $channel
puts "eco_frozen: $macros macros and $shapes grid shapes of $::env(FROZEN_DB) in $::env(FROZEN_OUT)"
