source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count 8

# FAST CORNER ALONE
# With both corners loaded, axi_clk takes the slow corner's source latency at the fast corner too, so this
# stage reads the fast views only, in place of the flow's kit.
read_db $flow_dir/4_4_core_hold.odb
suppress_message STA 1212
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
foreach master {fakeregfile_64x64 fakeram7_2048x39 fakeram_256x64 fakeram7_256x256} {
  read_liberty $lib_dir/$master.lib
}
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDFL*}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
estimate_parasitics -placement

# HOLD AT THE FAST CORNER ALONE
# Here the AXI registers' clock takes the fast corner's latency throughout. Setup is not seen in this
# session, so the repair is limited to what is left after the tree stage, mostly AXI paths.
report_worst_slack -min > $reports/hold_before.txt
report_tns -min >> $reports/hold_before.txt
set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose
set_case_analysis 0 [get_ports scan_en]
set_dont_use $delay_cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -min > $reports/hold_after.txt
report_tns -min >> $reports/hold_after.txt
unset_case_analysis [get_ports scan_en]
report_worst_slack -min >> $reports/hold_after.txt
report_tns -min >> $reports/hold_after.txt
set_case_analysis 0 [get_ports scan_en]

# Hold at the memory inputs binds at the fast corner, and the run record keeps the hold buffers' count.
set memory_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"]
report_checks -path_delay min -to $memory_inputs -format full_clock_expanded > $reports/hold_memory.txt
report_checks -path_delay min -to $memory_inputs -group_path_count 2000 -endpoint_path_count 1 -format end \
  > $reports/hold_memory_ends.txt
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "hold*" [$inst getName]]} { incr hold_buffers }
}
puts "hold: $hold_buffers hold buffers"
write_db $flow_dir/4_cts.odb
