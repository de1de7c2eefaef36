source flow/kit.tcl
source flow/settings.tcl
set_thread_count 4
set flow_dir $::env(ECO_FLOW_DIR)
set reports $flow_dir/reports

# The routed block after the threshold-voltage swaps (eco/eco.mk, SWAPS).
read_db $flow_dir/7_4_swap.odb
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# FILL
# The six masters of the base's final stage. Fillers are named by row and site, so every gap that the ECO
# left alone gets the base's fillers back under the same names.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supply_pins

# CELLS AGAINST THE BASE
# Fill is left out of the count, as in the revision's cell budget.
set base [dict create]
set channel [open $flow_dir/6_base.cells]
# The record holds the names as the database writes them, escapes and all, so a line is split on blanks and
# not read as a Tcl list (which drops the escapes of 11,333 register names and counted them as added).
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name master x y orient]} {
    error "eco: unreadable line in $flow_dir/6_base.cells: $line"
  }
  dict set base $name [list $master $x $y $orient]
}
close $channel
set added {}
set resized 0
set moved 0
set kept [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  if {![dict exists $base $name]} {
    lappend added $name
    continue
  }
  dict set kept $name 1
  lassign [dict get $base $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} { incr moved }
}
set removed [expr {[dict size $base] - [dict size $kept]}]
set channel [open $reports/eco_cells.txt w]
puts $channel "added $added"
close $channel
puts [format "eco: %d cells added, %d removed, %d resized, %d moved against the base, fill excluded" \
  [llength $added] $removed $resized $moved]

# NET NAMES
# A net that bears the name of an instance is renamed with the suffix _net. The route step's expansion named
# each tie cell and its net alike (eco_late1_tie_high and five more), and sign-off read no parasitics for those
# six nets, though the SPEF holds every one of them (runs/eco_revision.rst, "Sign-off").
set renamed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$block findInst [$net getName]] eq "NULL"} continue
  lappend renamed [$net getName]
  $net rename "[$net getName]_net"
}
puts "eco: [llength $renamed] nets renamed that bore an instance's name: $renamed"

# FINAL DATABASE
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# EXTRACTION
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
# The technology LEF gives the cuts no resistance, so they get the platform's values (kilo-ohms per cut) first.
foreach {via kohm} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03} {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_parasitics $flow_dir/6_final.spef

# REPORTS
set new_outputs {}
foreach name $added {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend new_outputs [sta::find_pin "[string map {\\ {}} $name]/[[$iterm getMTerm] getName]"]
  }
}
proc worst_slack_of {kind scene args} {
  set path [find_timing_paths {*}$args -path_delay $kind -scenes $scene -sort_by_slack -group_path_count 1]
  if {![llength $path]} { return "none" }
  return [format "%.1f" [get_property [lindex $path 0] slack]]
}
set channel [open $reports/eco_slack.txt w]
foreach scene {slow fast} {
  puts $channel "$scene: setup [worst_slack_of max $scene] ps, hold [worst_slack_of min $scene] ps;\
    through new cells setup [worst_slack_of max $scene -through $new_outputs] ps,\
    hold [worst_slack_of min $scene -through $new_outputs] ps"
}
close $channel
report_tns -max >> $reports/eco_slack.txt
report_tns -min >> $reports/eco_slack.txt
puts [read [set channel [open $reports/eco_slack.txt]]]
close $channel

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/eco_paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/eco_paths_hold.txt
set new_paths $reports/eco_new_paths_final.txt
report_checks -through $new_outputs -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} > $new_paths
report_checks -through $new_outputs -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} >> $new_paths
report_checks -to [get_ports hdr_ready] -path_delay max -scenes slow -format full_clock_expanded >> $new_paths
report_checks -to [get_ports hdr_ready] -path_delay min -scenes fast -format full_clock_expanded >> $new_paths
