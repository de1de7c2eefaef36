source flow/kit.tcl
source flow/settings.tcl
# Detailed routing is most of the run: it takes twelve of the fifteen cores, pinned so that runs repeat.
set_thread_count 12
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

read_db $flow_dir/5_1_global.odb
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# DETAILED ROUTE
# The router stops after iteration 8 at the latest. On the blocks with the east column facing the spine,
# iterations 0 to 6 took about 2.5 hours and left 98, then 47 markers at that face, and each later pair of
# iterations took 20 to 25 minutes for a few markers less. It stops by itself once no marker is left.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 8
write_db $flow_dir/5_2_route.odb
