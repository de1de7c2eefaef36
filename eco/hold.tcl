# The revision's hold pass before its route, one corner and one mode a session (HOLD_CORNER fast or
# slow, HOLD_MODE func or shift), with that corner's views alone loaded (flow/kit_one.tcl), as sign-off times it.
# eco/route.tcl repairs hold in a session with both corners, where axi_clk, a clock generated inside the block,
# gets a latency that mixes them: there the new CTRL[11:8] read paths from the reserve flops (clk) to
# u_csr.s_axi_rdata (axi_clk) read -158.4 ps at FF, and with the fast corner alone -28.0 ps, so that session
# leaves the checks into axi_clk out, and this one makes them (runs/eco_revision.rst, "Physical ECO").
# Only the new cells' nets may change, as in eco/route.tcl: every other net is dont_touch meanwhile.
# The base's wires still stand on every net that the ECO left alone, so they are extracted, and the changed
# nets, which have guides and no wires yet, keep placement estimates. The new buffers get guides in an
# incremental global route, and eco/reroute.tcl then routes them with the other changed nets. Inputs: HOLD_IN and HOLD_OUT,
# databases in ECO_FLOW_DIR.
set kit_corner $::env(HOLD_CORNER)
source flow/kit_one.tcl
source flow/settings.tcl
set_thread_count 8
set flow_dir $::env(ECO_FLOW_DIR)
set reports $flow_dir/reports
set mode $::env(HOLD_MODE)
if {$mode ni {func shift}} { error "eco_hold: HOLD_MODE must be func or shift, not '$mode'" }
set hold_in $::env(HOLD_IN)
set hold_out $::env(HOLD_OUT)
set name [file rootname [file tail $hold_out]]
file mkdir $reports

read_db $flow_dir/$hold_in
set_dont_use $dont_use_cells
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# The extraction runs in a session of its own, because it re-encodes the wires of the database that it reads
# (flow/eco_extract.tcl), and this session writes its database.
set spef $flow_dir/${name}_before.spef
file delete -force $spef
exec env EXTRACT_DB=$flow_dir/$hold_in EXTRACT_SPEF=$spef \
  [info nameofexecutable] -exit -no_init flow/eco_extract.tcl > $reports/${name}_extract.log 2>@1
if {![file exists $spef]} { error "eco_hold: no SPEF from flow/eco_extract.tcl" }
estimate_parasitics -placement
read_parasitics $spef
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics $spef

# The global router follows only the edits made after -start_incremental.
global_route -start_incremental

# NEW CELLS
# Every cell that the base record lacks (written by eco/route.tcl from the base's final database) is new. The
# record's names are read as written, escapes and all.
set base_insts [dict create]
set channel [open $flow_dir/6_base.cells]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)} $line -> inst_name]} { dict set base_insts $inst_name 1 }
}
close $channel
if {[dict size $base_insts] < 50000} { error "eco_hold: $flow_dir/6_base.cells lists [dict size $base_insts] cells" }
proc is_new {inst} {
  global base_insts
  return [expr {![dict exists $base_insts [$inst getName]]}]
}
proc new_cell_outputs {} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    if {![is_new $inst] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend pins [sta::find_pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
proc worst_new_hold {} {
  set path [find_timing_paths -through [new_cell_outputs] -path_delay min -sort_by_slack -group_path_count 1]
  if {![llength $path]} { return "none" }
  return [format "%.1f ps" [get_property [lindex $path 0] slack]]
}

# The pins of every net, so that the nets that the repair touches can be listed afterwards.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}
set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set free_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
  foreach iterm [$net getITerms] {
    if {[is_new [$iterm getInst]]} {
      dict set free_nets [$net getName] 1
      break
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} { $net setDoNotTouch 1 }
}

set worst_before [worst_new_hold]
report_checks -through [new_cell_outputs] -path_delay min -group_path_count 10 -fields {fanout cap slew} \
  > $reports/${name}_before.txt
# 10 ps beyond the SDC's hold uncertainty, as the base's timing ECO leaves before its last route.
set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 1 -verbose
set_dont_use $delay_cells
foreach net [$block getNets] { $net setDoNotTouch 0 }

set changed 0
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![dict exists $masters $inst_name]} continue
  if {[dict get $masters $inst_name] ne [[$inst getMaster] getName]} {
    if {![is_new $inst]} { error "eco_hold: repair resized the base cell $inst_name" }
    incr changed
  }
}

# LEGALISATION
# Only the buffers that this pass added move.
set locked {}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    incr added
    continue
  }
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

estimate_parasitics -placement
read_parasitics $spef
set worst_after [worst_new_hold]
report_checks -through [new_cell_outputs] -path_delay min -group_path_count 10 -fields {fanout cap slew} \
  > $reports/${name}_after.txt

# GUIDES
set eco_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set net_name [$net getName]
  if {[dict exists $before $net_name] && [dict get $before $net_name] eq [net_pins $net]} continue
  lappend eco_nets $net_name
}
foreach net_name $eco_nets {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt
write_db $flow_dir/$hold_out
puts "eco_hold: $kit_corner $mode, new paths' hold $worst_before before and $worst_after after, $added buffers added,\
 $changed new cells resized, [llength $eco_nets] nets given new guides"
