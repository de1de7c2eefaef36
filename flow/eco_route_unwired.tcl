# The nets that an ECO left without wires: every signal net with two pins or more and no wire, in eco_nets for
# flow/eco_route.tcl. A net among them without a guide could not be routed, so the stage stops on one.
set eco_nets {}
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend eco_nets [$net getName]
  if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
puts "eco_reroute: [llength $eco_nets] nets without wires to route"
if {[llength $unguided]} {
  error "eco_reroute: [llength $unguided] of them have no guide, such as [lrange $unguided 0 4]"
}
