# Port register clocks after the ECO's routes, at the slow corner alone (flow/kit_one.tcl) in the functional mode,
# as sign-off times them. Sign-off holds every port register within 5% of the period (55.55 ps) of the mean clk leaf.
# The clock pass (flow/eco_clock.tcl) delays a gate whose port registers are more than 80% of that early, on the
# wires before the ECO's routes; after the local ECO route of run local-c9530b3 sign-off read u_lookup.prefix[14][5]
# 56.0 ps early at SS (54.8 ps in signoff-d4d2279, with the same gate and edits). The routed fix pass's two-corner
# session ranked other registers earliest (47.5 ps), so this pass has one corner loaded. A port register more than
# 90% of the window early gets one BUFx4 (about 17 ps at SS) in front of its own clock pin; the routed passes after
# it (flow/eco_fix.tcl, setup and hold in the functional mode; flow/eco_fix_hold.tcl, FF then SS) see the change. Inputs: FIX_IN and FIX_OUT, databases in FLOW_DIR. Pinned
# to eight threads, fourteen for the route.
set kit_corner slow
source flow/kit_one.tcl
source flow/settings.tcl
set eco_input $::env(FIX_IN)
set eco_name [file rootname [file tail $::env(FIX_OUT)]]
set eco_sdc func
source flow/eco_session.tcl

global_route -start_incremental

set window 55.55
proc fix_clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { error "eco_port_clock: no clock arrives at [get_full_name $pin]" }
  return [expr {[$path arrival] * 1e12}]
}
sta::worst_slack_cmd max
set axi_names {}
foreach pin [all_registers -clock axi_clk -clock_pins] { dict set axi_names [get_full_name $pin] 1 }
set core_arrivals {}
set core_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[dict exists $axi_names [get_full_name $pin]]} continue
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref] || [string match fake* $ref]} continue
  dict set core_arrivals [get_full_name [$pin instance]] [fix_clock_arrival $pin]
  dict set core_pins [get_full_name [$pin instance]] $pin
}
set mean_leaf [expr {[tcl::mathop::+ {*}[dict values $core_arrivals]] / double([dict size $core_arrivals])}]
# Scan inputs count: sign-off counted 1,278 port registers in run local-c9530b3 where the functional ports alone
# reach 1,263, and its earliest, u_lookup.prefix[14][5], heads a scan chain.
set scan_ports [get_ports {scan_en}]
set inputs {}
foreach port [all_inputs -no_clocks] { if {$port ni $scan_ports} { lappend inputs $port } }
set outputs {}
foreach port [all_outputs] { if {$port ni $scan_ports} { lappend outputs $port } }
set port_names [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
    [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]] {
  if {[get_property $pin is_port]} continue
  set name [get_full_name [$pin instance]]
  if {[dict exists $core_arrivals $name]} { dict set port_names $name 1 }
}
set early_buffers 0
set worst_early 0.0
set ranked [lsort -real -index 1 [lmap name [dict keys $port_names] {list $name [dict get $core_arrivals $name]}]]
foreach pair [lrange $ranked 0 4] {
  puts [format "eco_port_clock: early port register %s at %.1f ps, %.1f ps before the mean" [lindex $pair 0] \
    [lindex $pair 1] [expr {$mean_leaf - [lindex $pair 1]}]]
}
foreach name [lsort [dict keys $port_names]] {
  set early [expr {$mean_leaf - [dict get $core_arrivals $name]}]
  set worst_early [expr {max($worst_early, $early)}]
  if {$early <= 0.9 * $window} continue
  set pin [dict get $core_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_port_clock_buf_$early_buffers \
    -net_name eco_port_clock_net_$early_buffers
  # With one load pin insert_buffer takes no -net and may rename what it makes, so the new clock net and its
  # buffer are found from the register's clock pin.
  set clock_net [$iterm getNet]
  $clock_net setSigType CLOCK
  set buffer [[$clock_net getFirstOutput] getInst]
  if {![string match BUFx4* [[$buffer getMaster] getName]]} { error "eco_port_clock: no new buffer in front of $name" }
  puts [format "eco_port_clock: port register %s %.1f ps early, %s in front of its clock on %s" $name $early \
    [$buffer getName] [$clock_net getName]]
  incr early_buffers
}
puts [format "eco_port_clock: mean clk leaf %.1f ps, %d port registers, the earliest %.1f ps early; %d clock buffers added" \
  $mean_leaf [dict size $port_names] $worst_early $early_buffers]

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
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  lappend eco_nets $name
}
puts "eco_port_clock: [llength $eco_nets] nets to route again"
set_thread_count 14
if {[llength $eco_nets]} {
  source flow/eco_route.tcl
} else {
  global_route -end_incremental
}
write_db $flow_dir/$::env(FIX_OUT)
