source flow/kit.tcl
source flow/settings.tcl
# First pass of the timing ECO on the routed database: the clock edits, routed on their own. A net whose
# pins change loses its extracted wires in the session, and when one pass made both, hold repair saw the
# FIFO gates' 82 fF clock net as ideal and the routed block missed hold by 73 ps at the FIFO inputs, so the
# repairs of the second pass (flow/eco.tcl) time every net on extracted wires. Pinned to eight threads.
set eco_input 5_2_route.odb
set eco_name eco_clock
source flow/eco_session.tcl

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
# The first buffer of each dead branch stays as a load without an output, because removing it would route
# its live input net again: the first trial did so with the FIFO gates' 82 fF net, which came out 66 ps
# slower at FF.
set kept {}
foreach inst $dangling {
  set input [[$inst findITerm A] getNet]
  if {$input ne "NULL" && [clock_sinks $input] > 0} { lappend kept $inst }
}
set dead_nets {}
foreach inst $dangling {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} { lappend dead_nets $output }
  if {$inst ni $kept} { odb::dbInst_destroy $inst }
}
foreach net [lsort -unique $dead_nets] {
  set pins [$net getITerms]
  if {[llength $pins] <= 1 && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
puts "eco: [expr {[llength $dangling] - [llength $kept]}] of [llength $dangling] clock buffers without a register behind them removed, [llength $kept] kept as loads"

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

source flow/eco_place_route.tcl
write_db $flow_dir/5_3_clock.odb
