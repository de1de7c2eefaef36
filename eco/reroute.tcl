source flow/kit.tcl
source flow/settings.tcl
# The revision's detailed route: every signal wire removed and the whole block routed again from the guides,
# as in the last stage of the base's timing ECO (flow/eco_reroute.tcl). Macros, supply grid, placement and
# the clock tree's cells stay as eco/route.tcl and eco/hold.tcl left them. Fourteen of the fifteen cores, pinned so that runs
# repeat.
set_thread_count 14
set flow_dir $::env(ECO_FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

read_db $flow_dir/7_2_eco_hold.odb
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# A net with two pins or more and no guide would be left unrouted, so the step stops on one.
set removed 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
}
puts "eco_reroute: wires of $removed nets removed"
if {[llength $unguided]} {
  error "eco_reroute: [llength $unguided] nets have no guide, such as [lrange $unguided 0 4]"
}

detailed_route -output_drc $reports/eco_reroute_drc.rpt -verbose 1 -droute_end_iter 8
write_db $flow_dir/7_3_reroute.odb
