set_thread_count 4

set changes_file $::env(ECO_CHANGES)
set out_file $::env(ECO_OUT)

# eco/route.tcl sources this file on the base it has already read, with the incremental global route started,
# so the database is read here only when the script runs alone.
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(ECO_DB)
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names that were escaped identifiers keep their brackets escaped in the database, while bus bits of ports
# do not, so a name of the change list is looked up both ways.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [database_name $name]] }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [database_name $name]] }
  return $net
}

proc net_for {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    if {![string match eco_net_* $name]} { error "eco: net $name is neither in the database nor new" }
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# CHANGE LIST
set adds {}
set connects {}
set removes {}
set channel [open $changes_file]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string match #* [lindex $words 0]]} continue
  switch -- [lindex $words 0] {
    add { lappend adds [lrange $words 1 end] }
    connect { lappend connects [lrange $words 1 end] }
    remove { lappend removes [lindex $words 1] }
    default { error "eco: cannot read '$line'" }
  }
}
close $channel

# Fill takes every free site of the final layout, so it goes before the new cells are placed.
remove_fillers

# NEW CELLS
set new_insts {}
foreach add $adds {
  set pins [lassign $add master_name name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master [database_name $name]]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
    $iterm connect [net_for $net_name]
  }
  lappend new_insts $inst
}

# RECONNECTIONS
set touched {}
foreach connect $connects {
  lassign $connect name pin net_name old_name
  set inst [find_inst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || $old ne [find_net $old_name]} {
    error "eco: $name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [net_for $net_name]
  lappend touched $old
}

# REMOVED CELLS
foreach name $removes {
  set inst [find_inst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name to remove" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend touched [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
set dropped 0
foreach net [lsort -unique $touched] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
global_connect

# PLACEMENT
# Each new cell starts at the centre of the cells that it connects to on nets of at most 24 pins (scan_en
# and the clock leaves would pull every flop to the middle of the block), then the new cells that only meet
# each other follow in later passes. The reserve flops therefore start among the credit count's flops.
proc centre_of {inst placed_name} {
  upvar $placed_name placed
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set others [$net getITerms]
    if {[llength $others] > 24} continue
    foreach other $others {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![info exists placed([$neighbour getName])]} continue
      lassign $placed([$neighbour getName]) x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

array set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
    set box [$inst getBBox]
    set placed([$inst getName]) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set waiting $new_insts
for {set pass 0} {$pass < 10 && [llength $waiting]} {incr pass} {
  set still {}
  foreach inst $waiting {
    set centre [centre_of $inst placed]
    if {![llength $centre]} {
      lappend still $inst
      continue
    }
    lassign $centre x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set placed([$inst getName]) $centre
  }
  set waiting $still
}
if {[llength $waiting]} { error "eco: [llength $waiting] new cells connect to nothing placed" }

# Only the new cells may move: every other cell is locked while they are legalised.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REPORT
set moves {}
foreach inst $new_insts {
  set name [$inst getName]
  lassign $placed($name) x y
  set box [$inst getBBox]
  set moved [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  lappend moves $moved
  if {[string match *reserve* $name]} {
    puts [format "eco: %s at (%.2f, %.2f) um on %s" $name [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [[[$inst findITerm CLK] getNet] getName]]
  }
}
set open 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open} { error "eco: $open supply pins of the new cells are on no net" }

# Nets whose pins changed, for the route step.
set eco_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend eco_nets [$net getName] }
  }
}
foreach connect $connects {
  set inst [find_inst [lindex $connect 0]]
  lappend eco_nets [[[$inst findITerm [lindex $connect 1]] getNet] getName]
}
set eco_nets [lsort -unique $eco_nets]
set channel [open [file rootname $out_file].nets w]
puts $channel [join $eco_nets \n]
close $channel

puts [format "eco: %d cells added, %d pins reconnected, %d cells removed, %d nets dropped" \
  [llength $new_insts] [llength $connects] [llength $removes] $dropped]
puts [format "eco: legalisation moved the new cells by %.2f um on average and %.2f um at most" \
  [expr {[tcl::mathop::+ 0 {*}$moves] / max(1, [llength $moves])}] [tcl::mathfunc::max 0 {*}$moves]]
puts "eco: [llength $eco_nets] nets to route, listed in [file rootname $out_file].nets; fill is left to the final step"
write_db $out_file
write_verilog [file rootname $out_file].v
