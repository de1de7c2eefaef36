# Macro clock pass of the timing ECO, on the routed database after the reroute stage, before the swap passes.
#
# The tree stage (flow/cts.tcl, "MACRO GATES") hangs each macro gate on the tree net whose driver arrives early
# enough, judged by the driver's output on placement estimates; the wire from that driver to the gate is not seen.
# In run lay-685f952 the nine FIFO gates all hung on clknet_1_0__leaf_clk_intake, one 285 um net whose driver
# sits at the north-west corner of the FIFO array, and on the extracted wires the gates at the far ends of its two
# columns got their clock 98 to 105 ps after the driver at FF (30 ps at the nearest gate). Their memories' clock
# pins came up to 55.2 ps after the mean clk leaf (u_fifo.g_bank[2] wclk), where the plan asks for 45 ps ahead.
#
# This pass gives the late gates a driver of their own: a gate whose memory's clock pin is more than
# lead_floor ps after the mean clk leaf at FF moves, with the late gates of the same tap within group_um of it,
# onto a new BUFx12f at their centroid, driven from the net above the tap. Moving a memory's clock earlier takes
# setup from the paths into the memory at SS, and the move takes up to the wire it removes (about 100 ps at the
# far end), so a gate moves only while every path into its memory has setup_room ps of setup at SS; the others
# stay and are listed. The decisions are made on the extracted wires before any edit: the room at SS in a
# session of its own (MACRO_CLOCK_STEP=room, one corner, as sign-off times), the leads at FF in this one
# (MACRO_CLOCK_STEP=move). The new buffers are legalized with every other cell locked and only the changed
# nets are routed (flow/eco_place_route.tcl). Pinned to eight threads, fourteen for the route.
set step $::env(MACRO_CLOCK_STEP)
if {$step ni {room move}} { error "eco_macro_clock: MACRO_CLOCK_STEP is $step, not room or move" }
set kit_corner [dict get {room slow move fast} $step]
source flow/kit_one.tcl
source flow/settings.tcl
set eco_input 5_4_reroute.odb
set eco_name eco_macro_clock_$step
set eco_sdc func
source flow/eco_session.tcl

if {$step eq "move"} { global_route -start_incremental }

set lead_floor -30.0
set group_um 30.0
set setup_room 80.0
set room_file $reports/eco_macro_clock_room.txt

# MACRO GATES
# The gates whose gated clock reaches a macro's clock pin, with the macro's clock pins.
set macro_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set pending [list $gated]
  set macro_pins {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] isBlock]} {
        lappend macro_pins $load
      } elseif {[string match BUFx* [[$load_inst getMaster] getName]]} {
        set out [[$load_inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      }
    }
  }
  if {[llength $macro_pins]} { dict set macro_gates [$inst getName] $macro_pins }
}
if {[dict size $macro_gates] != 14} { error "eco_macro_clock: [dict size $macro_gates] macro clock gates, 14 expected" }
proc timer_pin {iterm} {
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "eco_macro_clock: the timer has no pin $name" }
  return $pin
}
proc macro_name {gate} {
  return [string map {\\ {}} [[[lindex [dict get $::macro_gates $gate] 0] getInst] getName]]
}

sta::worst_slack_cmd max
if {$step eq "room"} {
  # SETUP ROOM AT SS
  # The worst setup slack of the paths into each macro's inputs other than its clocks, in ps.
  set channel [open $room_file.tmp w]
  dict for {gate pins} $macro_gates {
    set macro [get_cells [string map {[ \\[ ] \\]} [macro_name $gate]]]
    set inputs {}
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin direction] ne "input" || [string match *clk* [get_property $pin lib_pin_name]]} continue
      lappend inputs $pin
    }
    set paths [find_timing_paths -to $inputs -path_delay max]
    if {![llength $paths]} { error "eco_macro_clock: no setup path into [macro_name $gate]" }
    puts $channel [list $gate [format %.1f [get_property [lindex $paths 0] slack]]]
  }
  close $channel
  file rename -force $room_file.tmp $room_file
  puts "eco_macro_clock: setup room into the 14 macros at SS written to $room_file"
  exit
}

# LEADS AT FF
# As the project's clock report reads them: the rising clock midway between its early and late arrival, and the
# mean over the clk registers that are neither clock gates nor macros, nor clocked by axi_clk.
if {![file exists $room_file]} { error "eco_macro_clock: no $room_file, so the setup room at SS is not known" }
set channel [open $room_file]
set room [dict create]
foreach line [split [string trim [read $channel]] \n] { dict set room [lindex $line 0] [lindex $line 1] }
close $channel
if {[dict size $room] != 14} { error "eco_macro_clock: $room_file gives [dict size $room] macros, 14 expected" }
proc latency {pin} {
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} { error "eco_macro_clock: no clock arrives at [get_full_name $pin]" }
    lappend times [$path arrival]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 * 1e12}]
}
set axi_names {}
foreach pin [all_registers -clock axi_clk -clock_pins] { dict set axi_names [get_full_name $pin] 1 }
set leaves {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[dict exists $axi_names [get_full_name $pin]]} continue
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref] || [string match fake* $ref]} continue
  lappend leaves [latency $pin]
}
set mean_leaf [expr {[tcl::mathop::+ {*}$leaves] / double([llength $leaves])}]
set report [open $reports/eco_macro_clock.txt w]
puts $report [format "mean clk leaf %.1f ps at FF over %d registers; lead floor %.1f ps, group %.0f um, setup room %.1f ps at SS" \
  $mean_leaf [llength $leaves] $lead_floor $group_um $setup_room]
puts $report [format "%-40s %-32s %9s %9s %9s" gate tap wire_ps lead_ps room_ps]
set candidates {}
dict for {gate pins} $macro_gates {
  set inst [$block findInst $gate]
  set clock_pin [$inst findITerm CLK]
  set tap [$clock_pin getNet]
  set driver [$tap getFirstOutput]
  set wire [expr {[latency [timer_pin $clock_pin]] - [latency [timer_pin $driver]]}]
  set lead [expr {$mean_leaf - [tcl::mathfunc::max {*}[lmap pin $pins {latency [timer_pin $pin]}]]}]
  puts $report [format "%-40s %-32s %9.1f %9.1f %9.1f" [string map {\\ {}} $gate] [$tap getName] $wire $lead [dict get $room $gate]]
  if {$lead >= $lead_floor} continue
  if {[dict get $room $gate] < $setup_room} {
    puts $report [format "  stays: %.1f ps of setup into %s at SS, less than %.1f" [dict get $room $gate] [macro_name $gate] $setup_room]
    continue
  }
  lappend candidates [list $gate $lead]
}

# GROUPS AND BUFFERS
# From the latest gate on, each group takes the candidates of its tap within group_um of its first gate.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set grouped {}
set groups 0
foreach pair [lsort -real -index 1 $candidates] {
  set first [lindex $pair 0]
  if {$first in $grouped} continue
  set first_inst [$block findInst $first]
  set tap [[$first_inst findITerm CLK] getNet]
  lassign [$first_inst getLocation] x0 y0
  set members {}
  foreach other $candidates {
    set gate [lindex $other 0]
    if {$gate in $grouped} continue
    set inst [$block findInst $gate]
    if {[[$inst findITerm CLK] getNet] ne $tap} continue
    lassign [$inst getLocation] x y
    if {(abs($x - $x0) + abs($y - $y0)) / 1000.0 > $group_um} continue
    lappend members $inst
    lappend grouped $gate
  }
  set driver [[$tap getFirstOutput] getInst]
  if {![string match BUFx* [[$driver getMaster] getName]]} {
    puts $report "  group of [$first_inst getName] stays: its tap's driver [$driver getName] is no buffer"
    continue
  }
  set above [[$driver findITerm A] getNet]
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name eco_macro_clock_buf_$groups
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block eco_macro_clock_net_$groups]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $net
  foreach inst $members {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  puts $report [format "  %s on %s drives %s, moved from %s" $name [$above getName] \
    [join [lmap inst $members {string map {\\ {}} [$inst getName]}] ", "] [$tap getName]]
  incr groups
}
puts $report "$groups buffers added"
close $report
puts "eco_macro_clock: $groups buffers added for [llength $grouped] macro gates, report in $reports/eco_macro_clock.txt"
global_connect

set_thread_count 14
if {$groups} {
  source flow/eco_place_route.tcl
} else {
  global_route -end_incremental
}
write_db $flow_dir/5_4_macro_clock.odb
