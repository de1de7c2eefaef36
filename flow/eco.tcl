source flow/kit.tcl
source flow/settings.tcl
# Timing ECO on the routed database, ahead of fill: the repairs see extracted parasitics, and only the nets
# whose pins changed are routed again (flow/eco_route.tcl). Pinned to eight threads, so that runs repeat.
set_thread_count 8
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

read_db $flow_dir/5_2_route.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints constraints/func.sdc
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
write_spef $flow_dir/5_3_eco_before.spef
read_spef $flow_dir/5_3_eco_before.spef
report_worst_slack -max > $reports/eco_slack_before.txt
report_worst_slack -min >> $reports/eco_slack_before.txt
report_tns -max >> $reports/eco_slack_before.txt
report_tns -min >> $reports/eco_slack_before.txt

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

# CLOCK ARRIVALS
# The rising clock's latest arrival at a pin, in ps: the slow corner in this two-corner session. The database
# escapes the brackets in instance names, and the timer does not.
proc timer_pin {iterm} {
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "the timer has no pin $name" }
  return $pin
}
proc clock_arrival {iterm} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[timer_pin $iterm] vertices] 0] rise max]
  if {$path eq "NULL"} { error "no clock arrives at [timer_pin $iterm]" }
  return [expr {[$path arrival] * 1e12}]
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
# Walks up from a clock pin's net through buffers to the first net whose driver's output is at the wanted
# arrival or earlier; it stops at a clock gate.
proc net_up_the_tree {net wanted} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [clock_arrival $driver] <= $wanted} { return $net }
    set inst [$driver getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}
# The input pin at the top of a register's subtree: the walk up through buffers stops below the first clock
# gate or delay chain buffer.
proc subtree_top {iterm} {
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { return $iterm }
    set inst [$driver getInst]
    if {[string match delaybuf* [$inst getName]] || ![string match BUFx* [[$inst getMaster] getName]]} { return $iterm }
    set iterm [$inst findITerm A]
  }
}
proc gate_of {iterm} {
  while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    if {![string match BUFx* [[$inst getMaster] getName]]} { return "" }
    set iterm [$inst findITerm A]
  }
  return ""
}

# PORT REGISTER CLOCKS
# Sign-off holds every port register within 5% of the period (55.6 ps) of the mean clk leaf. On the routed
# block of run signoff-765b8cd the 15 registers of the ungated subtree (reset synchroniser, credits,
# hdr_ready, out_valid) came 117 ps late at SS, behind the builder's 32-buffer delay chain, and the port
# registers behind two clones of the output stage's gate 54 to 57 ps early. Late subtrees move up their
# delay chain by their lateness, and the buffers left without a load are removed; each early gate gets
# one BUFx4 for each 17 ps that its earliest port register is early beyond 40% of the window.
set window 55.55
set clock_period 1111.0
sta::worst_slack_cmd max
set axi_names {}
foreach pin [all_registers -clock axi_clk -clock_pins] { dict set axi_names [get_full_name $pin] 1 }
set core_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[dict exists $axi_names [get_full_name $pin]]} continue
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref] || [string match fake* $ref]} continue
  dict set core_arrivals [get_full_name [$pin instance]] [clock_arrival [sta::sta_to_db_pin $pin]]
}
set mean_leaf [mean [dict values $core_arrivals]]
set scan_ports [get_ports {scan_en scan_in[*] scan_out[*]}]
set port_registers {}
set register_insts {}
set inputs {}
foreach port [all_inputs -no_clocks] { if {$port ni $scan_ports} { lappend inputs $port } }
set outputs {}
foreach port [all_outputs] { if {$port ni $scan_ports} { lappend outputs $port } }
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
    [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]] {
  if {[get_property $pin is_port]} continue
  set name [get_full_name [$pin instance]]
  if {[dict exists $core_arrivals $name]} {
    dict set port_registers $name [dict get $core_arrivals $name]
    dict set register_insts $name [sta::sta_to_db_inst [$pin instance]]
  }
}
set report [open $reports/eco_port_clocks.txt w]
puts $report [format "mean clk leaf %.1f ps over %d registers, %d port registers, window %.1f ps (slow corner, extracted)" \
  $mean_leaf [dict size $core_arrivals] [dict size $port_registers] $window]
set late_tops [dict create]
set early_gates [dict create]
dict for {name arrival} $port_registers {
  set clock_pin [[dict get $register_insts $name] findITerm CLK]
  if {$clock_pin eq "NULL"} { error "eco: no clock pin on $name" }
  if {$arrival > $mean_leaf + 0.5 * $window} {
    dict lappend late_tops [[subtree_top $clock_pin] getInst] $arrival
  } elseif {$arrival < $mean_leaf - 0.8 * $window} {
    set gate [gate_of $clock_pin]
    if {$gate eq ""} { error "eco: $name is early and behind no clock gate" }
    dict lappend early_gates $gate $arrival
  }
}
# The incremental global route follows every edit from here on.
global_route -start_incremental

# DANGLING CLOCK BUFFERS
# The tree stage moves the AXI, intake, port and macro gates up the tree after the builder has buffered
# their old branches, and 58 of those BUFx12f ended with no register behind them on the routed block of run
# signoff-765b8cd. They switch every cycle, idle or not, so they are removed with the nets that they drive.
proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUFx* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { incr count [clock_sinks $output] }
    } else {
      incr count
    }
  }
  return $count
}
set dangling {}
foreach inst [$block getInsts] {
  if {![string match delaybuf* [$inst getName]] && ![string match clkbuf* [$inst getName]]} continue
  if {![string match BUFx* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [clock_sinks $output] == 0} { lappend dangling $inst }
}
set dead_nets {}
foreach inst $dangling {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} { lappend dead_nets $output }
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $dead_nets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
puts "eco: [llength $dangling] clock buffers without a register behind them removed"

set removed_delay 0
dict for {inst arrivals} $late_tops {
  set pin [$inst findITerm A]
  set late [expr {[mean $arrivals] - $mean_leaf}]
  set old_net [$pin getNet]
  set net [net_up_the_tree $old_net [expr {[clock_arrival $pin] - $late}]]
  if {$net eq $old_net} {
    puts $report [format "late subtree %s: %d port registers %.1f ps late, no earlier tap" [$inst getName] [llength $arrivals] $late]
    continue
  }
  $pin disconnect
  $pin connect $net
  # The buffers between the new tap and the old one now drive nothing.
  set chain {}
  while {[llength [$old_net getITerms]] == 1 && [set driver [$old_net getFirstOutput]] ne "NULL"} {
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    lappend chain [$buffer getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
  incr removed_delay [llength $chain]
  puts $report [format "late subtree %s: %d port registers %.1f ps late, now on %s; %d delay buffers removed" \
    [$inst getName] [llength $arrivals] $late [$net getName] [llength $chain]]
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added_delay 0
proc delay_clock {gate count} {
  global block buffer_master added_delay
  set pin [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set name clockdelay_[incr added_delay]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect $net
    [$buffer findITerm Y] connect $net
  }
}
dict for {gate arrivals} $early_gates {
  set early [expr {$mean_leaf - [tcl::mathfunc::min {*}$arrivals]}]
  set count [expr {max(1, int(round(($early - 0.4 * $window) / 17.0)))}]
  delay_clock $gate $count
  puts $report [format "early gate %s: %d port registers, earliest %.1f ps early, %d BUFx4 in front of its clock" \
    [$gate getName] [llength $arrivals] $early $count]
}

# USEFUL SKEW
# On the routed block of run signoff-765b8cd, 77 endpoints behind four clones of the output assembly gate
# missed setup by up to 45 ps after 1 ns of logic from the lanes, while every path out of those registers had
# over 700 ps to spare, and the setup repair found no buffering for the lane's result fanout. A gate whose
# registers miss setup gets one BUFx4 (17 ps at SS) in front of its clock for each 17 ps of the miss plus
# 10 ps, as far as the paths out of its registers allow with 20 ps left. Gates with port registers stay,
# because the port window binds them, and hold repair below mends the paths into the delayed registers.
proc gate_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { set found [concat $found [gate_registers $output]] }
    } else {
      lappend found [string map {\\ {}} [$inst getName]]
    }
  }
  return $found
}
proc timer_pins {registers names} {
  set pins {}
  foreach register $registers {
    foreach name $names {
      set pin [sta::find_pin $register/$name]
      if {$pin ne "NULL"} { lappend pins $pin }
    }
  }
  return $pins
}
proc worst_pin_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
sta::worst_slack_cmd max
set missing_gates {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
  if {[[$path pin] is_top_level_port]} continue
  set clock_pin [[sta::sta_to_db_inst [[$path pin] instance]] findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set gate [gate_of $clock_pin]
  if {$gate ne "" && $gate ni $missing_gates} { lappend missing_gates $gate }
}
foreach gate $missing_gates {
  set registers [gate_registers [[$gate findITerm GCLK] getNet]]
  set ports [llength [lmap name $registers {expr {[dict exists $port_registers $name] ? 1 : [continue]}}]]
  set inputs [timer_pins $registers D]
  set outputs [timer_pins $registers {QN Q}]
  set miss [expr {-[worst_pin_slack $inputs]}]
  set room [expr {[worst_pin_slack $outputs] - 20.0}]
  set count [expr {min(int(ceil(($miss + 10.0) / 17.0)), int(floor($room / 17.0)))}]
  if {$ports || $count < 1} {
    puts $report [format "setup gate %s: %d registers miss up to %.1f ps, %.1f ps of room after, %d port registers, left as it is" \
      [$gate getName] [llength $registers] $miss $room $ports]
    continue
  }
  delay_clock $gate $count
  puts $report [format "setup gate %s: %d registers miss up to %.1f ps, %.1f ps of room after, %d BUFx4 in front of its clock" \
    [$gate getName] [llength $registers] $miss $room $count]
}
close $report
global_connect

# REPAIR
# The test enables of the clock gate clones hang on scan_en, which case analysis holds in this session:
# slew and capacitance are repaired with it free, as at global route.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -skip_last_gasp
# As in the global route stage, the hold checks into axi_clk are left out of this two-corner session.
set_false_path -hold -to [get_clocks axi_clk]
set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
# 4 ps of margin beyond the SDC's 10 ps of hold uncertainty. The typical corner is not loaded here, and on
# the first run with 2 ps the routed wires left -4.8 ps at the output registers.
repair_timing -hold -hold_margin 4 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
set_dont_use $delay_cells
unset_path_exceptions -hold -to [get_clocks axi_clk]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_after_repair.txt
# Cells that kept their master are locked while the new and resized ones are legalized, so that no other net's
# pins move (387 nets to route again without the lock, 247 with it).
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

# NETS TO ROUTE AGAIN
# A net is routed again when it is new, or when any of its pins changed cell, place or orientation.
set eco_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  lappend eco_nets $name
}
puts "eco: [llength $eco_nets] nets to route again"
source flow/eco_route.tcl

# ROUTED DATABASE
write_db $flow_dir/5_3_eco.odb

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco.spef
read_spef $flow_dir/5_3_eco.spef
report_worst_slack -max > $reports/eco_slack.txt
report_worst_slack -min >> $reports/eco_slack.txt
report_tns -max >> $reports/eco_slack.txt
report_tns -min >> $reports/eco_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/eco_paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/eco_paths_hold.txt
