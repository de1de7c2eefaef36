source flow/kit.tcl
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

read_db $flow_dir/4_cts.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL ROUTE
# M2 and M3 carry the cell pins and the rails' vias, so they keep more room back than the upper layers.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -guide_file $flow_dir/5_1_route.guide -congestion_report_file $reports/route_congestion.rpt \
  -congestion_iterations 100 -verbose
write_db $flow_dir/5_1_global.odb

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max > $reports/route_global_slack.txt
report_worst_slack -min >> $reports/route_global_slack.txt
report_tns -max >> $reports/route_global_slack.txt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -output_maze $flow_dir/5_2_maze.log -bottom_routing_layer M2 \
  -top_routing_layer M7 -verbose 1
write_db $flow_dir/5_2_route.odb

# FILL
# Every row is filled, decaps first, so that the wells and rails run unbroken.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supply_pins

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
