source flow/kit.tcl
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

read_db $flow_dir/3_place.odb
set_dont_use $dont_use_cells
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# MACRO CLOCK GATES
# Each memory wrapper has its own gate in front of the macro. Left in the tree, the builder delays the
# gate to the register leaves' arrival, and the macro is then clocked after its address registers. The
# gates are taken off the tree here and hung back on it below, at a point ahead of the leaves.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} { continue }
  set drives_macro 0
  foreach load [$gated getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} { set drives_macro 1 }
  }
  if {!$drives_macro} { continue }
  set clock_pin [$inst findITerm CLK]
  dict set macro_gates [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
puts "cts: [dict size $macro_gates] macro clock gates taken off the tree"
if {[dict size $macro_gates] != 14} { error "expected 14 macro clock gates" }

# CLOCK TREE
# The platform's clock wire estimate is an M2 figure. The trunks route on M5 and above, so the tree is
# sized for M5. The builder balances the gated subtrees against each other with delay buffers.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
report_cts -out_file $reports/cts_tree.txt

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The rising clock's latest arrival at a pin, slow corner, in ps.
proc clock_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

proc buffer_outputs {net} {
  set found {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![string match BUFx* [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "A"} { continue }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} { continue }
    lappend found [list $inst $out]
    lappend found {*}[buffer_outputs $out]
  }
  return $found
}

# MEAN LEAF ARRIVAL
set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref] || [string match fake* $ref]} { continue }
  set arrival [clock_arrival [get_full_name $pin]]
  if {$arrival eq ""} { continue }
  set total [expr {$total + $arrival}]
  incr count
}
set mean_leaf [expr {$total / $count}]
puts [format "cts: mean clk leaf arrival %.1f ps over %d registers (slow corner)" $mean_leaf $count]

# MACRO GATES BACK ON THE TREE
# The gate's clock pin goes to the nearest buffer of its own unit's tree whose output is at least
# macro_lead plus the gate's own delay ahead of the mean leaf. SRAM hold at the fast corner needs the
# macro clock 45 ps ahead; 100 ps at the slow corner gives that with room.
set macro_lead 100.0
set gate_delay 40.0
set target [expr {$mean_leaf - $macro_lead - $gate_delay}]
set report [open $reports/cts_macro_gates.txt w]
puts $report [format "%-44s %-22s %-36s %8s %8s" gate unit_net tap tap_ps dist_um]
foreach gate [dict keys $macro_gates] {
  set unit_net [$block findNet [dict get $macro_gates $gate]]
  set inst [$block findInst $gate]
  lassign [$inst getLocation] gate_x gate_y
  set best ""
  set best_distance 1e9
  set candidates [list [list NULL $unit_net]]
  lappend candidates {*}[buffer_outputs $unit_net]
  foreach candidate $candidates {
    lassign $candidate driver net
    if {$driver eq "NULL"} { set driver [[$net getFirstOutput] getInst] }
    set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
    set arrival [clock_arrival [$driver getName]/$output]
    lassign [$driver getLocation] x y
    if {$arrival eq "" || $arrival > $target} { continue }
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
    # A tap far ahead of the target costs setup at the macro, so each ps ahead counts as half a micron.
    set score [expr {$distance + ($target - $arrival) * 0.5}]
    if {$score < $best_distance} {
      set best_distance $score
      set best [list $net $arrival $distance]
    }
  }
  if {$best eq ""} { error "no tap ahead of the leaves for $gate" }
  lassign $best net arrival distance
  [$inst findITerm CLK] connect $net
  puts $report [format "%-44s %-22s %-36s %8.1f %8.1f" $gate [$unit_net getName] [$net getName] $arrival $distance]
}
close $report
detailed_placement
estimate_parasitics -placement
report_clock_min_period > $reports/cts_min_period.txt
report_worst_slack -max > $reports/cts_slack_before_repair.txt
report_worst_slack -min >> $reports/cts_slack_before_repair.txt
report_tns -max >> $reports/cts_slack_before_repair.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout} \
  > $reports/cts_paths_before_repair.txt
write_db $flow_dir/4_1_tree.odb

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
foreach inst [$block getInsts] {
  if {[string match "hold*" [$inst getName]]} { incr hold_buffers }
}
puts "cts: $hold_buffers hold buffers"

write_db $flow_dir/4_cts.odb
