source flow/kit.tcl
source flow/settings.tcl
# The revision's detailed route: the nets that eco/route.tcl and eco/hold.tcl changed (their wires removed, new
# guides given) are routed with every other wire of the base kept, by the ECO route step of the base's timing ECO
# (flow/eco_route.tcl). Until commit 6ec8492 this step routed the whole block again (1 h 49 min); the local route
# was tried on this database first (runs/flow_closure.rst, "ECO route: more forms", forms 8 and 9). Macros, supply
# grid, placement and the clock tree's cells stay as eco/route.tcl and eco/hold.tcl left them. Fourteen of the
# fifteen cores, pinned so that runs repeat.
set_thread_count 14
set flow_dir $::env(ECO_FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

read_db $flow_dir/7_2_eco_hold.odb
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
source flow/eco_route_unwired.tcl
set eco_name eco_reroute
global_route -start_incremental
# A route that is not clean after its twelve rounds gets up to two mends (flow/eco_route_mend.tcl), as in the
# base's last route, except that no cell moves: the revision moves no cell of the base. The signal nets near
# each marker left are routed again with the marker's nets, in new surroundings.
set clean [expr {![catch {source flow/eco_route.tcl} message]}]
for {set mend 1} {!$clean && $mend <= 2} {incr mend} {
  if {$message ne "eco_route: the ECO route is not clean" || ![info exists markers] || !$markers} break
  puts "eco_reroute: $message after $round rounds, mend $mend"
  set mend_move_cells 0
  source flow/eco_route_mend.tcl
  set eco_name eco_reroute_mend$mend
  set eco_route_rounds 5
  set clean [expr {![catch {source flow/eco_route.tcl} message]}]
  if {$clean} { file copy -force $reports/${eco_name}_drc.rpt $reports/eco_reroute_drc.rpt }
}
if {!$clean} {
  write_db $flow_dir/7_3_reroute_unclean.odb
  error $message
}
write_db $flow_dir/7_3_reroute.odb
