# Hold at one corner in the shift mode (and slew at the slow one), with that corner's views alone loaded (flow/kit_one.tcl), as sign-off
# times it, on the extraction of the database that the pass reads: HOLD_CORNER=fast or slow. Shift mode times
# every port and scan hop against the core clock, and each hold miss that sign-off read in the functional mode
# on the layout of run signoff-988b816 was as large or larger in shift (scan hop input_header[106] to [126],
# hdr_window[147] and [152] at FF; s_axi_aresetn and s_axi_wdata at SS). The changed nets are routed in the
# scratch session of flow/eco_route.tcl with every other wire held. Inputs: FIX_IN and FIX_OUT, databases in
# FLOW_DIR. Pinned to eight threads, fourteen for the route.
set kit_corner $::env(HOLD_CORNER)
source flow/kit_one.tcl
source flow/settings.tcl
set eco_input $::env(FIX_IN)
set eco_name [file rootname [file tail $::env(FIX_OUT)]]
set eco_sdc shift
source flow/eco_session.tcl

global_route -start_incremental

# SLEW AT THE SLOW CORNER
# The functional pass before this one repaired 21 slew violations on two-corner timing, and sign-off still read
# five clock gate test enables at up to 0.349 ns against 0.32 ns at SS (run signoff-4b4800b). scan_en is freed,
# so that its nets are repaired; the shift mode's case analysis is then put back. The margin is small, since each
# net changed here is routed again, and the scratch route brought corner spacings with it before its rounds were
# checked (190 for 500 nets after 30% of margin here in run signoff-6127cb9); the ECO's repair pass before the
# ECO's last route has the 30%.
if {$kit_corner eq "slow"} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 3 -cap_margin 3
  set_case_analysis 1 [get_ports scan_en]
}

# 2 ps beyond the SDC's 10 ps of hold uncertainty: this session times the corner as sign-off does.
set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 2 -max_buffer_percent 1 -verbose
set_dont_use $delay_cells

# LEGALISATION AND ROUTE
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
global_connect
check_supply_pins
set eco_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  # A net whose wire the repair removed goes too, even with its pins as they were: in run signoff-4b4800b
  # hold repair at SS left _05698_ with its three pins and no wire, and LVS found it open.
  set wire [$net getWire]
  set unwired [expr {($wire eq "NULL" || $wire eq "") && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
  if {!$unwired && [dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  lappend eco_nets $name
}
puts "eco_fix_hold: [llength $eco_nets] nets to route again at the $kit_corner corner"
set_thread_count 14
if {[llength $eco_nets]} {
  source flow/eco_route.tcl
} else {
  global_route -end_incremental
}
write_db $flow_dir/$::env(FIX_OUT)
