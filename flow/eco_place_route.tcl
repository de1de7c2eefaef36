# Cells that kept their master are locked while the new and resized ones are legalized, so that no other net's
# pins move (387 nets to route again without the lock, 247 with it).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net is routed again when it is new, or when any of its pins changed cell, place or orientation.
set eco_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  lappend eco_nets $name
}
puts "eco: [llength $eco_nets] nets to route again"
source flow/eco_route.tcl
