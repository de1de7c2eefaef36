source flow/kit.tcl
source flow/settings.tcl
set_thread_count 4
set flow_dir $::env(ECO_FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

read_db $::env(ECO_DB)
set_dont_use $dont_use_cells
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The SDC picks the register that the port budgets count from when it is read, so the wires are estimated
# first: read before them, it picked one 175 ps after the mean at SS, and the new hdr_valid to hdr_ready
# path read -124 ps against the 628 ps budget (runs/flow_closure.rst, "Port budgets picked without wires").
estimate_parasitics -placement
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# BASE RECORD
# Every cell of the base but fill, for the count of added, resized and moved cells at the end of the revision.
set channel [open $flow_dir/6_base.cells w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  puts $channel "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
close $channel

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

# Fill goes first, so that the incremental global route does not follow 160,000 removals. The final stage
# fills again, and filler_placement names each filler by row and site, so the gaps that the ECO leaves
# alone get back the base's fillers under their own names.
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}

# NEW CELLS
# The incremental global route must see every edit, so it starts before apply.tcl changes the netlist.
global_route -start_incremental
source eco/apply.tcl
set apply_nets $eco_nets
set apply_insts [dict create]
foreach inst $new_insts { dict set apply_insts [$inst getName] 1 }
set base_insts [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $apply_insts [$inst getName]]} { dict set base_insts [$inst getName] 1 }
}

# NEW PATHS
# The timer's names carry no escapes. Paths are taken through every output of a new cell, at SS for setup
# and at FF for hold, on placement estimates for all nets.
proc timer_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
proc new_cell_outputs {} {
  global block base_insts
  set pins {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_insts [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend pins [sta::find_pin "[timer_name $inst]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
proc worst_new_slack {kind} {
  set scene [expr {$kind eq "max" ? "slow" : "fast"}]
  set path [find_timing_paths -through [new_cell_outputs] -path_delay $kind -scenes $scene -sort_by_slack -group_path_count 1]
  if {![llength $path]} { return "" }
  return [get_property [lindex $path 0] slack]
}
proc report_new_paths {file} {
  set outputs [new_cell_outputs]
  set channel [open $file w]
  puts $channel [format "worst setup through new cells (SS) %.1f ps" [worst_new_slack max]]
  puts $channel [format "worst hold through new cells (FF) %.1f ps" [worst_new_slack min]]
  close $channel
  report_checks -through $outputs -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} >> $file
  report_checks -through $outputs -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} >> $file
  report_checks -to [get_ports hdr_ready] -path_delay max -scenes slow -fields {fanout cap slew} >> $file
}

estimate_parasitics -placement
report_new_paths $reports/eco_new_paths_before.txt
puts [format "eco: new paths before repair, setup %.1f ps at SS, hold %.1f ps at FF" [worst_new_slack max] \
  [worst_new_slack min]]

# LATE INPUT
# The change list forms the ready register's compare with accept at its head, so hdr_valid passes six new
# gates (-104.9 ps at SS on placement estimates against the 628 ps budget), which resizing cannot recover. The
# cone between the late input and the last new cell of the worst path is therefore built twice, with the input
# tied low and high, and an AO22 on the late input selects the copy (a Shannon expansion, equal in function).
proc path_iterms {path} {
  set iterms {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} { lappend iterms [sta::sta_to_db_pin $pin] }
  }
  return $iterms
}
proc is_new {inst} {
  global base_insts
  return [expr {![dict exists $base_insts [$inst getName]]}]
}
proc new_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_new [$iterm getInst]]} { lappend loads [$iterm getInst] }
  }
  return $loads
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# BASE HOLD BUFFERS BEHIND NEW CELLS
# A hold buffer of the base that a new cell now drives was sized for the base's cone, and the revision's cone
# adds its own delay at FF. On the first revision layout, hold13375 (HB4) stood between the new compare's
# select and u_intake.hdr_ready: 79 ps of the -61.2 ps that the hdr_valid to hdr_ready path missed at SS, where
# the register's hold at FF had +102 ps with it (runs/eco_revision.rst, "Physical ECO"). Such a buffer is taken
# out when the worst hold through it at FF, less its own delay there, keeps 25 ps: 15 ps more than the SDC's
# hold uncertainty, for the placement estimates of this session. Its loads join its input net.
set hold_buffers_removed 0
foreach inst [$block getInsts] {
  if {[is_new $inst] || ![string match hold* [$inst getName]]} continue
  set in_net NULL
  set out_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    if {[$iterm isInputSignal]} { set in_net [$iterm getNet] } elseif {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
  }
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} continue
  set driver [$in_net getFirstOutput]
  if {$driver eq "NULL" || ![is_new [$driver getInst]]} continue
  set name [timer_name $inst]
  set in_pin [sta::find_pin $name/[[[lindex [lmap i [$inst getITerms] {expr {[$i isInputSignal] && [$i getNet] eq $in_net ? $i : [continue]}}] 0] getMTerm] getName]]
  set out_pin [sta::find_pin $name/[[[lindex [lmap i [$inst getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0] getMTerm] getName]]
  set path [lindex [find_timing_paths -through $out_pin -path_delay min -scenes fast -group_path_count 1] 0]
  if {$path eq ""} continue
  set arrival_in ""
  set arrival_out ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin eq $in_pin} { set arrival_in [get_property $point arrival] }
    if {$pin eq $out_pin} { set arrival_out [get_property $point arrival] }
  }
  if {$arrival_in eq "" || $arrival_out eq ""} continue
  set slack [get_property $path slack]
  set delay [expr {$arrival_out - $arrival_in}]
  if {$slack - $delay < 25.0} {
    puts [format "eco: base hold buffer %s kept, hold %.1f ps at FF with its %.1f ps" [$inst getName] $slack $delay]
    continue
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  puts [format "eco: base hold buffer %s (%s) taken out, hold %.1f ps at FF less its %.1f ps" [$inst getName] \
    [[$inst getMaster] getName] $slack $delay]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr hold_buffers_removed
}
if {$hold_buffers_removed} {
  estimate_parasitics -placement
  puts [format "eco: %d base hold buffers taken out, new paths setup %.1f ps at SS, hold %.1f ps at FF" \
    $hold_buffers_removed [worst_new_slack max] [worst_new_slack min]]
}

# accept reaches the compare both straight and through its inverter, so a second round can find the other one.
for {set round 1} {$round <= 3} {incr round} {
  set late_path [lindex [find_timing_paths -through [new_cell_outputs] -path_delay max -scenes slow -sort_by_slack \
    -group_path_count 1] 0]
  if {[get_property $late_path slack] >= 5.0} break
  set late_net ""
  set last_cell ""
  # Only new logic cells are built twice: a new register on the path is its end or its start, never part of
  # the cone, because a copy selected at its output would take the late input of a later cycle. On the base of
  # lay-685f952 the first form took the new count register u_fifo.entries_held[6] as the cone's last cell.
  foreach iterm [path_iterms $late_path] {
    if {![is_new [$iterm getInst]] || [[[$iterm getInst] getMaster] isSequential]} continue
    if {$late_net eq "" && [$iterm isInputSignal]} { set late_net [$iterm getNet] }
    set last_cell [$iterm getInst]
  }
  if {$late_net eq ""} {
    puts "eco: the worst new path passes no new logic cell, so no late input is built twice"
    break
  }
  set cone_out [output_net $last_cell]
  set last_name [$last_cell getName]

  # Cone: the new cells reached from the late input that also reach the last cell.
  set forward [dict create]
  set front [new_loads $late_net]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      if {[dict exists $forward [$inst getName]] || [[$inst getMaster] isSequential]} continue
      dict set forward [$inst getName] $inst
      if {$inst ne $last_cell} { lappend next {*}[new_loads [output_net $inst]] }
    }
    set front $next
  }
  set cone [dict create]
  set front [list $last_cell]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      if {[dict exists $cone [$inst getName]] || ![dict exists $forward [$inst getName]]} continue
      dict set cone [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [is_new [$driver getInst]]} { lappend next [$driver getInst] }
      }
    }
    set front $next
  }

  set db [ord::get_db]
  lassign [$last_cell getLocation] x y
  proc place_new {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set copies {}
  foreach {level tie_master} {low TIELOx1_ASAP7_75t_L high TIEHIx1_ASAP7_75t_L} {
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] eco_late${round}_tie_$level]
    place_new $tie $x $y
    set tie_net [odb::dbNet_create $block eco_late${round}_tie_$level]
    [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $tie_net
    # Each copy's cells first, then their inputs, so that a copy reads its own cone.
    set copy_of [dict create]
    dict for {name inst} $cone {
      set copy [odb::dbInst_create $block [$inst getMaster] eco_late${round}_${level}_[dict size $copy_of]]
      lassign [$inst getLocation] cx cy
      place_new $copy $cx $cy
      dict set copy_of $name $copy
      set copy_output [odb::dbNet_create $block [$copy getName]_y]
      [lindex [lmap iterm [$copy getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $copy_output
    }
    dict for {name inst} $cone {
      set copy [dict get $copy_of $name]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$net eq $late_net} {
          set net $tie_net
        } elseif {$driver ne "NULL" && [dict exists $copy_of [[$driver getInst] getName]]} {
          set net [output_net [dict get $copy_of [[$driver getInst] getName]]]
        }
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    dict set copies $level [output_net [dict get $copy_of [$last_cell getName]]]
  }

  # Select: late high takes the high copy.
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] eco_late${round}_inv]
  place_new $inverter $x $y
  set late_low [odb::dbNet_create $block eco_late${round}_inv_y]
  [$inverter findITerm A] connect $late_net
  [$inverter findITerm Y] connect $late_low
  set select [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_L] eco_late${round}_select]
  place_new $select $x $y
  foreach iterm [$last_cell getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect }
  }
  [$select findITerm A1] connect $late_net
  [$select findITerm A2] connect [dict get $copies high]
  [$select findITerm B1] connect $late_low
  [$select findITerm B2] connect [dict get $copies low]
  [$select findITerm Y] connect $cone_out

  # The original cone is swept from its end while a cell drives nothing.
  set swept 1
  set removed_cone 0
  while {$swept} {
    set swept 0
    dict for {name inst} $cone {
      set net [output_net $inst]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
      dict unset cone $name
      incr removed_cone
      set swept 1
      break
    }
  }
  global_connect
  puts "eco: round $round, late input [$late_net getName] of $last_name: $removed_cone cone cells built twice with a select"
  estimate_parasitics -placement
  puts [format "eco: new paths after round %d, setup %.1f ps at SS" $round [worst_new_slack max]]
}

# A tie cell of an earlier round can be left driving nothing.
set dead 1
while {$dead} {
  set dead 0
  foreach inst [$block getInsts] {
    if {![is_new $inst] || [[$inst getMaster] isSequential]} continue
    set net [output_net $inst]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    set dead 1
  }
}
# The estimate is made again after the sweep: repair stopped on EST-0104 (inconsistent parasitics) when the
# sweep had removed cells.
estimate_parasitics -placement

# REPAIR
# Only the new cells and their nets may change. Every other net is dont_touch meanwhile, so the base paths that
# still miss are left as they are. The base cells cannot be dont_touch, because the resizer stops on a buffer in
# front of a dont_touch load (RSZ-3006), so a base cell that repair resizes gets its master back. Setup repair
# stops on the dont_touch nets (ODB-0372) and is not used.
set free_nets [dict create]
foreach inst [$block getInsts] {
  if {![is_new $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set free_nets [[$iterm getNet] getName] 1 }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} { $net setDoNotTouch 1 }
}
set base_masters [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]]} { dict set base_masters [$inst getName] [$inst getMaster] }
}

# As in the timing ECO of the base, scan_en is free for slew and capacitance and held for timing.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
# The hold checks into axi_clk stay out of this two-corner session, as in the base's timing ECO.
set_false_path -hold -to [get_clocks axi_clk]
set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
set hold_slack [worst_new_slack min]
if {$hold_slack ne "" && $hold_slack < 2.0} {
  repair_timing -hold -hold_margin 2 -max_buffer_percent 1
}
set_dont_use $delay_cells
unset_path_exceptions -hold -to [get_clocks axi_clk]
foreach net [$block getNets] { $net setDoNotTouch 0 }

set restored 0
dict for {name master} $base_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: repair removed the base cell $name" }
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
    incr restored
  }
}
puts "eco: $restored base cells resized by repair got their masters back"

# Only the cells that repair added or resized move while they are legalised.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $base_insts [$inst getName]] && ![dict exists $apply_insts [$inst getName]]} continue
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
report_new_paths $reports/eco_new_paths_after.txt
puts [format "eco: new paths after repair, setup %.1f ps at SS, hold %.1f ps at FF" [worst_new_slack max] \
  [worst_new_slack min]]

# NETS TO ROUTE
# A net is routed when it is new or any of its pins changed. The list must hold every net of apply.tcl.
set eco_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  lappend eco_nets $name
}
set missing [lmap name $apply_nets {
  expr {$name in $eco_nets || [$block findNet $name] eq "NULL" ? [continue] : $name}
}]
# A base net of apply.tcl whose pins are all as in the base again (the expansions and the sweep of dead cells can
# take every new load off it) keeps its base wire, which still fits its pins. Any other one is an error.
set restored_nets [lmap name $missing {expr {[dict exists $before $name] ? $name : [continue]}}]
set missing [lmap name $missing {expr {[dict exists $before $name] ? [continue] : $name}}]
if {[llength $restored_nets]} {
  puts "eco: [llength $restored_nets] nets of apply.tcl have their base pins again and keep their base wires: $restored_nets"
}
if {[llength $missing]} { error "eco: [llength $missing] nets of apply.tcl are unchanged, first [lindex $missing 0]" }
set channel [open $flow_dir/7_2_eco_route.nets w]
puts $channel [join $eco_nets \n]
close $channel
puts "eco: [llength $eco_nets] nets to route, [expr {[llength $eco_nets] - [llength $apply_nets]}] of them from repair"

# GLOBAL ROUTE OF THE CHANGED NETS
# The changed nets lose their wires and get new guides. After the hold passes, eco/reroute.tcl routes them with
# every other wire kept.
foreach name $eco_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
write_db $flow_dir/7_2_eco_route.odb
