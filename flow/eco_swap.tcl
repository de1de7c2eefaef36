source flow/kit.tcl
source flow/settings.tcl
# The last violations after the ECO's last route, mended by threshold-voltage swaps alone. The kit's L, SL and
# R flavours of a cell have the same outline and the same pin shapes (they differ in the implant layers only),
# so a swap moves no pin and the routed wires stay exactly as the router left them: no route follows, and so
# no corner spacing either, which every scratch-routed pass after the whole-block route once brought (49 for 136
# nets in run signoff-4b4800b, 193 for 500 in run signoff-6127cb9).
#   setup at SS (func): cells of the failing path go from L to SL, the path's worst first;
#   data slew (func): the driver of the net goes from L to SL;
#   hold at FF and SS (SWAP_MODE): cells of the failing path, from the endpoint back, go from SL to L or from L
#   to R, each kept only if the setup slack through it at SS stays above the setup margin.
# Both corners are loaded, each with its own SPEF (read_parasitics in flow/kit.tcl), which matched sign-off's
# hold slack to 0.02 ps on the final layout of run signoff-6127cb9. The hold checks into axi_clk are left to
# the hold stage, as in every two-corner session (its generated clock takes the slow latency at both corners).
# Inputs: SWAP_MODE (func or shift), SWAP_IN and SWAP_OUT, databases in FLOW_DIR. Pinned to eight threads.

# R FLAVOURS
# Read for the hold swaps only: the dont-use list keeps them out of every repair, as before.
foreach {corner tag} {slow SS fast FF} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_RVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_RVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_RVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner [kit_seq_copy $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib]
}

set eco_input $::env(SWAP_IN)
set eco_name [file rootname [file tail $::env(SWAP_OUT)]]
set eco_sdc $::env(SWAP_MODE)
if {$eco_sdc ni {func shift}} { error "eco_swap: SWAP_MODE must be func or shift" }
source flow/eco_session.tcl

set setup_margin 3.0     ;# ps, at SS
set hold_margin 2.0      ;# ps, beyond the SDC's 10 ps of hold uncertainty
set slew_margin 0.01     ;# ns under the limit
set guard_margin 5.0     ;# ps of setup slack at SS that a hold swap must leave through the cell
# The shift mode has no axi_clk.
set axi_clock [get_clocks -quiet axi_clk]
if {[llength $axi_clock]} { set_false_path -hold -to $axi_clock }

# SWAPS
# Every swap is recorded, cell, old and new master, and why, in the pass's report.
set swap_log {}
proc flavour {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $master -> base vt]} { return {} }
  return [list $base $vt]
}
proc swap_cell {inst vt why} {
  set master [get_property $inst ref_name]
  lassign [flavour $master] base old
  if {$old eq "" || $old eq $vt} { return 0 }
  set target ${base}_ASAP7_75t_$vt
  set cells [get_lib_cells -quiet */$target]
  if {[llength $cells] == 0} { return 0 }
  replace_cell $inst [lindex $cells 0]
  lappend ::swap_log [list [get_full_name $inst] $master $target $why]
  return 1
}
proc swap_back {inst master} {
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
  set ::swap_log [lrange $::swap_log 0 end-1]
}
# The cells of a path's data part, the launching register included, endpoint side first. Clock tree cells
# are never swapped.
# A path's pins run from its endpoint back to its start, through the launching register and on into the
# clock tree that clocks it. The walk stops at the launching register's clock pin, so that no clock tree cell
# is ever taken (the first trial of this pass, without that stop, swapped clock buffers).
proc path_cells {path_end} {
  set cells {}
  set first 1
  foreach pin [[$path_end path] pins] {
    if {$first} {
      set first 0
      continue
    }
    if {[$pin is_top_level_port]} break
    if {![$pin is_driver]} {
      if {[string equal -nocase [$pin port_name] CLK]} break
      continue
    }
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    lappend cells $inst
  }
  return $cells
}
# A path end's slack is in seconds; the properties of pins are in the SDC's unit, ps.
proc end_slack_ps {path_end} { return [expr {[$path_end slack] * 1e12}] }
# The failing paths of one round by name, endpoint, slack (ps) and data cells, all read before any swap: a swap
# changes the timing graph, and the path objects found before it are not used after it.
proc failing_paths {args} {
  set found {}
  foreach path_end [find_timing_paths {*}$args -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_full_name [[$path_end path] pin]] [end_slack_ps $path_end] \
      [lmap inst [path_cells $path_end] {get_full_name $inst}]]
  }
  return $found
}
proc instance_named {name} {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL" || $inst eq ""} { error "eco_swap: no instance $name" }
  return $inst
}

# SETUP AND SLEW (func only)
set setup_swaps 0
set slew_swaps 0
if {$eco_sdc eq "func"} {
  for {set round 0} {$round < 40} {incr round} {
    set ends [failing_paths -path_delay max -scenes slow -group_path_count 100 -slack_max $setup_margin]
    if {![llength $ends]} break
    set swapped 0
    foreach end $ends {
      lassign $end endpoint slack names
      foreach name $names {
        set inst [instance_named $name]
        lassign [flavour [get_property $inst ref_name]] base vt
        if {$vt eq "L"} { incr swapped [swap_cell $inst SL "setup [format %.1f $slack] ps at $endpoint"] }
      }
    }
    incr setup_swaps $swapped
    if {!$swapped} break
  }
  # Slew, scan_en free so that the test enables are timed, as in the repair passes.
  unset_case_analysis [get_ports scan_en]
  foreach scene {slow fast} {
    report_check_types -max_slew -violators -scenes $scene > $reports/${eco_name}_slew_$scene.txt
    set channel [open $reports/${eco_name}_slew_$scene.txt]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} [string trim $line] -> pin_name]} continue
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} { error "eco_swap: the slew report names $pin_name, which is no pin" }
      set net [$pin net]
      foreach driver [sta::net_driver_pins $net] {
        set inst [$driver instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        incr slew_swaps [swap_cell $inst SL "slew at $pin_name at $scene"]
      }
    }
  }
  foreach scene {slow fast} {
    report_check_types -max_slew -violators -scenes $scene > $reports/${eco_name}_slew_${scene}_after.txt
  }
  set_case_analysis 0 [get_ports scan_en]
}

# HOLD (both modes)
# A cell is taken one flavour slower (SL to L, L to R) and kept if the endpoint's hold slack rose and the
# setup slack through its output at SS stays above the guard; otherwise it goes back.
proc setup_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    if {![$pin is_driver]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
set hold_swaps 0
for {set round 0} {$round < 40} {incr round} {
  set ends [failing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin]
  if {![llength $ends]} break
  set swapped 0
  foreach end $ends {
    lassign $end endpoint slack names
    set end_pin [sta::find_pin $endpoint]
    foreach name $names {
      set inst [instance_named $name]
      set master [get_property $inst ref_name]
      lassign [flavour $master] base vt
      if {$vt eq "" || $vt eq "R"} continue
      set slower [dict get {SL L L R} $vt]
      set before [get_property $end_pin slack_min]
      if {![swap_cell $inst $slower "hold [format %.1f $before] ps at $endpoint"]} continue
      set after [get_property $end_pin slack_min]
      if {$after <= $before || [setup_through $inst] < $guard_margin} {
        swap_back $inst $master
        continue
      }
      incr swapped
      if {$after >= $hold_margin} break
    }
  }
  incr hold_swaps $swapped
  if {!$swapped} break
}

# REPORT
set channel [open $reports/${eco_name}_swaps.txt w]
foreach entry $swap_log { puts $channel [join $entry "\t"] }
close $channel
puts "eco_swap: $setup_swaps setup swaps, $slew_swaps slew swaps, $hold_swaps hold swaps in $eco_sdc"
report_worst_slack -max > $reports/${eco_name}_slack.txt
report_worst_slack -min >> $reports/${eco_name}_slack.txt
report_tns -max >> $reports/${eco_name}_slack.txt
report_tns -min >> $reports/${eco_name}_slack.txt

# DATABASE
# No pin moved and no wire changed, so the database is written as it is.
write_db $flow_dir/$::env(SWAP_OUT)
