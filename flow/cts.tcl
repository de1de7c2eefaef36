source flow/kit.tcl
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

read_db $flow_dir/3_place.odb
set_dont_use $dont_use_cells
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CLOCK TREE
# The platform's clock wire estimate is an M2 figure. The trunks route on M5 and above, so the tree is
# sized for M5, and the leaves are clustered by the placer's view of the signal wires.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -no_insertion_delay
report_cts -out_file $reports/cts_tree.txt
detailed_placement
write_db $flow_dir/4_1_tree.odb

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_min_period > $reports/cts_min_period.txt

# TIMING REPAIR
# Setup first, at the slow corner. Hold is then repaired at every corner with scan_en free, so that the
# shift paths between neighbouring flops get their hold buffers too.
repair_timing -setup -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_supply_pins
check_constrained $reports/cts_check_setup.txt

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $reports/cts_slack.txt
report_worst_slack -min >> $reports/cts_slack.txt
report_tns -max >> $reports/cts_slack.txt
report_tns -min >> $reports/cts_slack.txt
report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/cts_paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/cts_paths_hold.txt
report_design_area > $reports/cts_area.txt

# Hold at the memory inputs binds at the fast corner, and the run record keeps the hold buffers' count.
set memory_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"]
report_checks -path_delay min -scenes fast -to $memory_inputs -format full_clock_expanded > $reports/cts_memory_hold.txt
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "hold*" [$inst getName]]} { incr hold_buffers }
}
puts "cts: $hold_buffers hold buffers"

write_db $flow_dir/4_cts.odb
