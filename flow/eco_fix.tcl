source flow/kit.tcl
source flow/settings.tcl
# The last violations, on the block after the timing ECO's last route (flow/eco_reroute.tcl), each pass in
# one mode on its own extraction: FIX_MODE=func repairs slew, setup and hold and takes the nets at the
# router's last markers (FIX_DRC), and FIX_MODE=shift repairs hold in the shift mode, at both corners. The
# changed nets are routed by the ECO route step (flow/eco_route.tcl) with every other wire kept, and it stops
# the pass unless it ends clean with no held wire changed. On the first whole route after the timing ECO (run signoff-988b816) the
# router ended its eight iterations with two shorts on M6 over the policy table, and sign-off read setup
# -10.5 ps at 2 endpoints, hold -3.0 ps at FF (a scan hop in the input register) and -2.8 ps at SS in shift
# (s_axi_aresetn into u_csr.slave_rst), and 6 clock gate test enables up to 14 ps over the slew limit.
# Inputs: FIX_IN and FIX_OUT, databases in FLOW_DIR. Pinned to eight threads, fourteen for the route.
set eco_input $::env(FIX_IN)
set eco_name [file rootname [file tail $::env(FIX_OUT)]]
set eco_sdc $::env(FIX_MODE)
source flow/eco_session.tcl

# NETS AT THE ROUTER'S MARKERS
set marker_nets {}
if {[info exists ::env(FIX_DRC)] && $::env(FIX_DRC) ne ""} {
  if {![file exists $::env(FIX_DRC)]} { error "eco_fix: no router report $::env(FIX_DRC)" }
  set channel [open $::env(FIX_DRC)]
  set drc_text [read $channel]
  close $channel
  set markers [llength [regexp -all -inline -line {^violation type} $drc_text]]
  foreach {match name} [regexp -all -inline {net:(\S+)} $drc_text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_fix: the report names $name, which is no net" }
    if {[$net isSpecial]} continue
    if {[$net getName] ni $marker_nets} { lappend marker_nets [$net getName] }
  }
  if {$markers && ![llength $marker_nets]} { error "eco_fix: $markers markers name no signal net" }
  puts "eco_fix: $markers markers in the router's report, on [llength $marker_nets] nets: [join $marker_nets { }]"
}

global_route -start_incremental

# REPAIR
set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if {$eco_sdc eq "func"} {
  # As in the ECO's repair pass: scan_en free for slew, held for timing, no hold checks into axi_clk in this
  # two-corner session, none from scan_en.
  # Small margins: this pass mends what sign-off would read as a miss and little more, since the scratch route
  # brought corner spacings with every net that it laid before its rounds were checked (49 for 136 nets in run
  # signoff-4b4800b). The margins that the ECO's last route uses up are given in the ECO's repair pass.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 3 -cap_margin 3
  # Slew that repair_design leaves on the extracted wires. It estimates a net's wire again before it mends it, and
  # so passed over net19254 (BUFx12f to a memory input and on to place9181/A, about 90 um), whose extracted slew
  # at place9181/A was 328 ps at SS against 320 after the local ECO route (run local-c9530b3, where sign-off read
  # the same figure). Each load pin still over the limit gets a buffer of its own, halfway from the net's driver.
  set slew_buffers 0
  foreach scene {slow fast} {
    report_check_types -max_slew -violators -scenes $scene > $reports/${eco_name}_slew_$scene.txt
    set channel [open $reports/${eco_name}_slew_$scene.txt]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} [string trim $line] -> pin_name]} continue
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} { error "eco_fix: the slew report names $pin_name, which is no pin" }
      if {![$pin is_load]} {
        puts "eco_fix: slew over the limit at $pin_name, which is no load pin; not mended here"
        continue
      }
      set net [$pin net]
      set drivers [sta::net_driver_pins $net]
      if {[llength $drivers] != 1} { error "eco_fix: the net at $pin_name has [llength $drivers] drivers" }
      lassign [[sta::sta_to_db_pin [lindex $drivers 0]] getAvgXY] found x1 y1
      if {!$found} { error "eco_fix: the driver of the net at $pin_name has no location" }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x2 y2
      if {!$found} { error "eco_fix: $pin_name has no location" }
      set location [list [expr {($x1 + $x2) / 2000.0}] [expr {($y1 + $y2) / 2000.0}]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] \
        -location $location -buffer_name eco_slew_buf_$slew_buffers -net_name eco_slew_net_$slew_buffers
      puts "eco_fix: a BUFx4 at $location um for the slew at $pin_name at $scene, now on [[[sta::sta_to_db_pin $pin] getNet] getName]"
      incr slew_buffers
    }
  }
  puts "eco_fix: $slew_buffers buffers for slew that repair_design left"
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 3 -skip_last_gasp
  set_false_path -hold -to [get_clocks axi_clk]
  set_false_path -hold -from [get_ports scan_en]
  unset_dont_use $delay_cells
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 2 -max_buffer_percent 2
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $delay_cells
  unset_path_exceptions -hold -to [get_clocks axi_clk]
  unset_path_exceptions -hold -from [get_ports scan_en]
} elseif {$eco_sdc eq "shift"} {
  # Shift mode has no generated clock, so both corners time every hold path here, ports and scan hops alike.
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 2 -max_buffer_percent 2
  set_dont_use $delay_cells
} else {
  error "FIX_MODE must be func or shift"
}

# LEGALISATION AND ROUTE
# Cells that kept their master are locked while the new and resized ones are legalized, as in the ECO passes.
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
set eco_nets $marker_nets
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  if {$name ni $eco_nets} { lappend eco_nets $name }
}
puts "eco_fix: [llength $eco_nets] nets to route again, [llength $marker_nets] of them at the router's markers"
set_thread_count 14
if {[llength $eco_nets]} {
  source flow/eco_route.tcl
} else {
  global_route -end_incremental
}
write_db $flow_dir/$::env(FIX_OUT)
