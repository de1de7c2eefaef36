# SCAN FLOPS
# Swaps every DFFHQN for the SDFH of the same drive, keeping the instance name. The masters differ in pin count,
# so odb cannot swap them in place: the flop is rebuilt on its own nets. SI stays open until the chains are stitched.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
        error "[$inst getName] is a $master_name, which has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# CLOCK GATE TEST ENABLES
proc check_gate_test_enables {} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "clock gate [$inst getName] has its test enable off scan_en"
    }
    incr gates
  }
  puts "scan: $gates clock gates open on scan_en"
}

# CHAINS
# Shift paths between flops under different clock gates see the difference of their tree delays, so the
# flops are chained gate by gate. The flops of one gate follow each other in columns of 10 um, going up
# and down in turn, and each gate's group is followed by the nearest group left. That order is cut into
# chains of equal length, so only the cuts and the changes between groups cross from one gate to another.
proc stitch_scan_chains {chain_count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
  }

  set centres {}
  dict for {clock members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    dict set centres $clock [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set position {0 0}
  set flops {}
  while {[dict size $centres]} {
    set nearest ""
    dict for {clock centre} $centres {
      set distance [expr {abs([lindex $centre 0] - [lindex $position 0]) + abs([lindex $centre 1] - [lindex $position 1])}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $clock
        set best $distance
      }
    }
    set position [dict get $centres $nearest]
    dict unset centres $nearest
    set column_width [expr {10 * $dbu}]
    set ordered [lsort -command [list compare_in_columns $column_width] [dict get $groups $nearest]]
    lappend flops {*}[lmap member $ordered {lindex $member 0}]
  }

  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan: $total flops for $chain_count chains"
  }
  set first 0
  set changes 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set order [keep_chain_end_off_inputs [lrange $flops $first [expr {$first + $length - 1}]]]
    incr first $length

    set previous [$block findNet "scan_in\[$chain\]"]
    set previous_clock ""
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_chain_[$flop getName]"]
      }
      set previous [$output getNet]
      set clock [[$flop findITerm CLK] getNet]
      if {$previous_clock ne "" && $clock ne $previous_clock} { incr changes }
      set previous_clock $clock
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $previous
    remove_dead_drivers $tie
    puts "scan: chain $chain has $length flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
  puts "scan: [dict size $groups] clock nets, $changes changes of clock net along the chains"
}

# Orders {inst x y} entries by 10 um column, upwards in even columns and downwards in odd ones.
proc compare_in_columns {width a b} {
  set column_a [expr {[lindex $a 1] / $width}]
  set column_b [expr {[lindex $b 1] / $width}]
  if {$column_a != $column_b} {
    return [expr {$column_a < $column_b ? -1 : 1}]
  }
  set sign [expr {$column_a % 2 ? -1 : 1}]
  return [expr {$sign * ([lindex $a 2] < [lindex $b 2] ? -1 : ([lindex $a 2] > [lindex $b 2] ? 1 : 0))}]
}

# A flop whose D comes straight from an input port is what a crossing check takes for a first synchroniser
# stage, so no chain may end on one: the last inner flop of the chain is moved to the end instead.
proc keep_chain_end_off_inputs {order} {
  set last [expr {[llength $order] - 1}]
  set position $last
  while {$position >= 0 && [fed_by_input_port [lindex $order $position]]} {
    incr position -1
  }
  if {$position < 0} {
    error "scan: every flop of a chain is fed by an input port"
  }
  if {$position == $last} {
    return $order
  }
  return [concat [lreplace $order $position $position] [list [lindex $order $position]]]
}

proc fed_by_input_port {flop} {
  set net [[$flop findITerm D] getNet]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    foreach bterm [[[$driver findITerm A] getNet] getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
  }
  return 0
}

# The RTL ties scan_out low: the tie cell, and any buffers it fed, are removed once nothing reads them.
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs [lmap iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else { continue }
    }]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}
