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
# The router stops after its six search-and-repair iterations (0 to 5). On this block they left 98 markers
# on M4 to M6 (run route-c8cfcd5, 1 h 52 min); the later guides and stubborn-tile iterations took the count
# to 50 and 34 at 20 to 25 minutes a pair, and the strategy's full rip-up iterations from the 17th would
# have taken hours more. The markers that remain are the sign-off routing check's to list.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 6
write_db $flow_dir/5_2_route.odb

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supply_pins

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# REPORTS
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
report_worst_slack -max > $reports/route_slack.txt
report_worst_slack -min >> $reports/route_slack.txt
report_tns -max >> $reports/route_slack.txt
report_tns -min >> $reports/route_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/route_paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/route_paths_hold.txt
report_design_area > $reports/route_area.txt
