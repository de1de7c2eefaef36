# ECO ROUTE
# Routes the nets in eco_nets again on a routed database, in the session that made the edits. Their wires are
# removed before the incremental global route ends, and the detailed router then works on the database itself:
# it starts from the wiring that is there and opens only the regions of the removed wires and of its markers.
# The router may move a neighbour's wire at a marker; those nets are counted and named in the report, and the
# stage fails on any marker left.
#
# An earlier form routed the nets in a scratch session that held every other net as special wiring, and
# spliced the result back. Its splice was exact, but the router there does not keep corner spacing against
# special wires: on a small routed block, 40 nets routed so gave 2 corner-spacing violations against held
# neighbours that the router's own count did not show (runs/flow_closure.rst, "ECO route in the database").
#
# In: eco_nets, eco_name, flow_dir, reports, and an incremental global route started before the edits.
# Out: $reports/${eco_name}_drc.rpt (the router's markers) and $reports/${eco_name}_route.txt (the summary and
# the neighbours whose wiring changed).
set block [ord::get_db_block]
if {![info exists eco_name]} { set eco_name eco }
if {![info exists eco_route_end_iter]} { set eco_route_end_iter 8 }
set start [clock seconds]

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { return {} }
  return [list [$wire count] [$wire length]]
}

set all_rerouted [dict create]
foreach name $eco_nets {
  if {[$block findNet $name] eq "NULL"} { error "eco_route: $name is no net of the block" }
  dict set all_rerouted $name 1
}
set held_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $all_rerouted [$net getName]]} continue
  dict set held_wires [$net getName] [wire_signature $net]
}
foreach name $eco_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/${eco_name}_congestion.rpt

set drc_file $reports/${eco_name}_drc.rpt
file delete -force $drc_file
detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter $eco_route_end_iter

# CHECKS
# A missing marker report is a failure, not a clean route.
if {![file exists $drc_file]} { error "eco_route: the router wrote no marker report $drc_file" }
set channel [open $drc_file]
set drc_text [read $channel]
close $channel
set markers [llength [regexp -all -inline -line {^violation type} $drc_text]]

set unrouted {}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[wire_signature $net] eq {}} { lappend unrouted $name }
}
set moved_names {}
dict for {name signature} $held_wires {
  if {[wire_signature [$block findNet $name]] ne $signature} { lappend moved_names $name }
}
set clock_moved {}
foreach name $moved_names {
  if {[[$block findNet $name] getSigType] eq "CLOCK"} { lappend clock_moved $name }
}
set summary "eco_route: [llength $eco_nets] nets routed again in [expr {[clock seconds] - $start}] s, $markers markers,\
  [llength $unrouted] without wires, [llength $moved_names] other nets with changed wiring\
  ([llength $clock_moved] of them clock nets)"
puts $summary
set channel [open $reports/${eco_name}_route.txt w]
puts $channel $summary
puts $channel "nets routed again: [llength $eco_nets]"
puts $channel "other nets with changed wiring: [llength $moved_names]"
foreach name $moved_names { puts $channel "  $name" }
puts $channel "clock nets among them: [llength $clock_moved]"
foreach name $clock_moved { puts $channel "  $name" }
close $channel
if {[llength $unrouted]} { error "eco_route: [llength $unrouted] nets have no wires, first [lindex $unrouted 0]" }
if {$markers} { error "eco_route: $markers markers are left, see $drc_file" }
