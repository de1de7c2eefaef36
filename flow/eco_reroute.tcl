source flow/kit.tcl
source flow/settings.tcl
# Last route of the timing ECO: the nets that the third pass changed (flow/eco.tcl removes their wires and gives
# them new guides) are routed with every other wire kept, by the ECO route step (flow/eco_route.tcl) that the two
# passes before it use as well. Until commit 6ec8492 this stage removed every signal wire and routed the whole
# block again from its guides (1 h 52 min on 14 threads), since the scratch route of that time left corner-spacing
# violations at the nets it routed; the step now checks each round with the router's own check of the block
# (runs/flow_closure.rst, "ECO route: more forms"). Fourteen of the fifteen cores, pinned so that runs repeat.
set_thread_count 14
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

read_db $flow_dir/5_3_eco.odb
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
source flow/eco_route_unwired.tcl
set eco_name eco_reroute
# The scratch router stops after iteration 5 (-droute_end_iter 5 runs iterations 0 to 5): on the base's 2,837 nets
# its iteration 7, a stubborn-tiles one, grew from 21 to 42 GB and was killed for memory, with 47 violations left
# since iteration 5 (runs local-ffb51e1 and local-85cc003). What a round leaves goes into the next one.
set eco_scratch_iterations 5
# Three rounds, then the mend: in run lay-685f952 round 3 left two markers that rounds 4 to 6 repeated wire for
# wire (each round routes the same nets among the same wires), about nine minutes a round.
set eco_route_rounds 3
global_route -start_incremental
# A route that is not clean after its rounds gets up to two mends (flow/eco_route_mend.tcl): the cells at each
# marker left move to a place with free sites beside them, and the nets near it are routed again with the
# marker's. A route that is still not clean stops the stage; its layout is kept beside the flow's databases for
# the record.
set clean [expr {![catch {source flow/eco_route.tcl} message]}]
for {set mend 1} {!$clean && $mend <= 2} {incr mend} {
  if {$message ne "eco_route: the ECO route is not clean" || ![info exists markers] || !$markers} break
  puts "eco_reroute: $message after $round rounds, mend $mend"
  set mend_move_cells 1
  source flow/eco_route_mend.tcl
  set eco_name eco_reroute_mend$mend
  set eco_route_rounds 5
  set clean [expr {![catch {source flow/eco_route.tcl} message]}]
  if {$clean} { file copy -force $reports/${eco_name}_drc.rpt $reports/eco_reroute_drc.rpt }
}
if {!$clean} {
  write_db $flow_dir/5_4_reroute_unclean.odb
  error $message
}
write_db $flow_dir/5_4_reroute.odb
