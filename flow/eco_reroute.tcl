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
global_route -start_incremental
# A route that is not clean stops the stage; its layout is kept beside the flow's databases for the record.
if {[catch {source flow/eco_route.tcl} message]} {
  write_db $flow_dir/5_4_reroute_unclean.odb
  error $message
}
write_db $flow_dir/5_4_reroute.odb
