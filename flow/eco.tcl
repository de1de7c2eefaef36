source flow/kit.tcl
source flow/settings.tcl
# Third pass of the timing ECO: slew, setup and hold repair in the functional mode on the extracted wires
# of the first two passes; the changed nets get new guides, and the next stage routes the block. Pinned to
# eight threads, so that runs repeat.
set eco_input 5_3_ports.odb
set eco_name eco
source flow/eco_session.tcl

global_route -start_incremental

# REPAIR
# The test enables of the clock gate clones hang on scan_en, which case analysis holds in this session:
# slew and capacitance are repaired with it free, as at global route. 30% of slew margin: with 10% here, sign-off
# read up to 0.348 ns at nine test enables against 0.32 ns after the whole-block route (run signoff-6127cb9),
# and this pass is the last one before the ECO's last route, so the passes after that route need to find
# nothing to mend.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
# 25 ps of setup margin, for the next stage's route and the change of extraction: with 15 ps, sign-off read
# -10.5 ps at two endpoints after the whole-block route that the next stage then was (run signoff-988b816).
repair_timing -setup -setup_margin 25 -skip_last_gasp
# As in the global route stage, the hold checks into axi_clk are left out of this two-corner session.
set_false_path -hold -to [get_clocks axi_clk]
# scan_en is constant in both modes, so its paths to the test enables are never timed. Free here for the
# scan paths, it drew hold buffers onto its own tree (957 endpoints in the first full trial).
set_false_path -hold -from [get_ports scan_en]
set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
# 10 ps of margin beyond the SDC's 10 ps of hold uncertainty. The typical corner is not loaded here; on the
# first run with 2 ps the routed wires left -4.8 ps at the output registers, after a route of the whole block
# in the next stage. The fast corner now gets the SPEF as well (flow/kit.tcl, read_parasitics); before, it
# kept the placement estimates, and this repair left -3.0 ps at FF where its session read +13.1 ps.
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
set_dont_use $delay_cells
unset_path_exceptions -hold -to [get_clocks axi_clk]
unset_path_exceptions -hold -from [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_after_repair.txt

# LEGALISATION AND GUIDES
# Cells that kept their master are locked while the new and resized ones are legalized, as in the first two
# passes. The changed nets only lose their wires and get new guides here: the next stage (flow/eco_reroute.tcl)
# routes them with every other wire kept, so that this pass's database is kept apart from the route's.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set eco_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
  incr eco_nets
}
puts "eco: $eco_nets nets changed, their wires removed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect
check_supply_pins

# DATABASE
write_db $flow_dir/5_3_eco.odb

# REPORTS
# On the extracted wires of the unchanged nets and placement estimates of the changed ones; the final stage
# times the block as routed again.
report_worst_slack -max > $reports/eco_slack.txt
report_worst_slack -min >> $reports/eco_slack.txt
report_tns -max >> $reports/eco_slack.txt
report_tns -min >> $reports/eco_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/eco_paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/eco_paths_hold.txt
