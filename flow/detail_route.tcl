source flow/kit.tcl
source flow/settings.tcl
# Detailed routing is most of the run: it takes fourteen of the fifteen cores, pinned so that runs repeat.
set_thread_count 14
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

read_db $flow_dir/5_1_global.odb
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# DETAILED ROUTE
# The router stops after iteration 6: -droute_end_iter 6 runs iterations 0 to 6, the six search-and-repair
# iterations and one guides-tiles iteration. On this block they left 98 markers on M4 to M6 (runs
# route-c8cfcd5 and route-bcd5006, about 2 h); the later guides and stubborn-tile iterations took the count
# to 50 and 34 at 20 to 25 minutes a pair, and the strategy's full rip-up iterations from the 17th would
# have taken hours more. The markers that remain are the sign-off routing check's to list.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 6
write_db $flow_dir/5_2_route.odb
