set_thread_count 8
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

read_db $flow_dir/$eco_input
set_dont_use $dont_use_cells
set ::clock_tree_built 1
# A pass times the functional mode unless it names another (eco_sdc).
if {![info exists eco_sdc]} { set eco_sdc func }
read_constraints constraints/$eco_sdc.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
# The technology LEF gives the cuts no resistance, so extraction would leave the vias out. The platform's
# values (setRC.tcl, in kilo-ohms per cut) are set on the cut layers first.
foreach {via kohm} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03} {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
}

# SLACK ON THE ROUTED WIRES
# Extracted parasitics reach the timer's two corners only through SPEF: read straight after extraction,
# this session timed the routed block without wires (+153 ps of setup slack where sign-off read -62 ps).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/${eco_name}_before.spef
read_spef $flow_dir/${eco_name}_before.spef
report_worst_slack -max > $reports/${eco_name}_slack_before.txt
report_worst_slack -min >> $reports/${eco_name}_slack_before.txt
report_tns -max >> $reports/${eco_name}_slack_before.txt
report_tns -min >> $reports/${eco_name}_slack_before.txt

# The pins of every net, so that the nets that the repair touches can be found afterwards.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$box xMin] [$box yMin] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

