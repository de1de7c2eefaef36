source flow/kit.tcl
source flow/settings.tcl
# Second pass of the timing ECO: hold at the ports in shift mode, at both corners, on the extracted wires of
# the clock pass. Shift mode times every port against the mean core leaf, and the registers behind the AXI
# gate sit up to 30 ps after it; the flow's hold stage sees the fast corner alone, so the slow corner's
# miss (s_axi_wdata[17] into u_csr.wdata[17], -22 ps at SS in signoff-eco-bd5d357) was left for this pass.
# Shift mode has no generated clock, so both corners can be loaded without the AXI clock's mixed latency.
# Register to register paths are left out: the functional pass after this one repairs them. This pass runs
# ahead of the functional one, so that setup repair there sees the buffers that it adds. Pinned to eight
# threads, and fourteen for the route, so that runs repeat.
set eco_input 5_3_clock.odb
set eco_name eco_ports
set eco_sdc shift
source flow/eco_session.tcl

global_route -start_incremental

set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
set_false_path -hold -from [all_registers -clock_pins]
# 12 ps beyond the SDC's 10 ps of hold uncertainty, for the change from this session's extraction to the final
# one and for the routes that follow.
repair_timing -hold -hold_margin 12 -max_buffer_percent 2 -verbose
unset_path_exceptions -hold -from [all_registers -clock_pins]
set_dont_use $delay_cells

# The route and its scratch session's pin access get fourteen of the fifteen cores.
set_thread_count 14
source flow/eco_place_route.tcl

# ROUTED DATABASE
write_db $flow_dir/5_3_ports.odb

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_ports.spef
read_parasitics $flow_dir/5_3_ports.spef
report_worst_slack -min > $reports/eco_ports_slack.txt
report_tns -min >> $reports/eco_ports_slack.txt
report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/eco_ports_paths_hold.txt
