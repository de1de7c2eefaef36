# Mend of the markers that the rounds of the ECO route step (flow/eco_route.tcl) left. Sourced by a route stage
# after that step failed with markers, with block, reports, eco_name, round, counted_keys and marker_nets as the
# step left them, mend (1 for the first mend, 2 for the second) and mend_move_cells (1 where cells may move).
# Rounds that route the same nets in the same surroundings give the same result: in run lay-685f952 rounds 4 to 6
# of the base's last route repeated a short between the D and SI pins of one scan flop and a corner spacing among
# hold buffers, each time with the same wires (runs/flow_closure.rst). So the mend changes the surroundings:
# - the cells with a pin on a marker's net within mend_cell_reach of the marker, and the cells that the marker
#   names, move to the nearest place with mend sites free on each side, every other cell locked;
# - every signal net with a guide within mend_net_reach of a marker, on the marker's layer or one next to it, or
#   over the old or new place of a moved cell on M1 to M3, loses its wire and is routed again with the marker's
#   nets and every net of a moved cell. Clock nets are left to the tree unless a moved cell has a pin on them,
#   and nets at a port or a macro pin keep their wires.
# It then sets eco_nets for the next invocation of the route step, and starts the incremental global route before
# any cell moves, so that the nets of moved cells get new guides.
if {![info exists mend_move_cells]} { set mend_move_cells 1 }
set mend_cell_reach 1.0
set mend_net_reach 0.6
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc mend_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  return $net
}
proc mend_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  return $inst
}
proc mend_box {text} {
  if {![regexp {\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)} $text -> x1 y1 x2 y2]} {
    error "eco_route_mend: no box in '$text'"
  }
  set d $::dbu
  return [list [expr {round($x1 * $d)}] [expr {round($y1 * $d)}] [expr {round($x2 * $d)}] [expr {round($y2 * $d)}]]
}
proc mend_grow {box reach} {
  lassign $box x1 y1 x2 y2
  set r [expr {round($reach * $::dbu)}]
  return [list [expr {$x1 - $r}] [expr {$y1 - $r}] [expr {$x2 + $r}] [expr {$y2 + $r}]]
}
proc mend_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}
proc mend_rect {rect} { return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }

# MARKERS
# The router's check's markers of the last round (counted_keys: kind, layer, box, sources) and the scratch
# session's own report of that round, each with its layer, box and sources.
set mend_markers {}
foreach key [dict keys $counted_keys] {
  lappend mend_markers [list [lindex $key 1] [mend_box [lindex $key 2]] [lindex $key 3]]
}
set scratch_report $reports/${eco_name}_drc_$round.rpt
set channel [open $scratch_report]
set text [read $channel]
close $channel
set parsed [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $text]
if {[llength $parsed] / 5 != [llength [regexp -all -inline -line {^violation type} $text]]} {
  error "eco_route_mend: a marker of $scratch_report was not parsed"
}
foreach {match kind srcs bbox layer} $parsed {
  lappend mend_markers [list $layer [mend_box $bbox] [regexp -all -inline {\S+:\S+} $srcs]]
}
if {![llength $mend_markers]} { error "eco_route_mend: the route failed with no marker that has a place" }

# NETS AND CELLS AT THE MARKERS
set mend_nets [dict create]
foreach {match name} $marker_nets {
  set net [mend_find_net $name]
  if {$net eq "NULL"} { error "eco_route_mend: the marker names $name, which is no net" }
  if {![$net isSpecial]} { dict set mend_nets [$net getName] 1 }
}
set moving [dict create]
set windows {}
foreach marker $mend_markers {
  lassign $marker layer box srcs
  set level [[$tech findLayer $layer] getRoutingLevel]
  lappend windows [list [mend_grow $box $mend_net_reach] [expr {$level - 1}] [expr {$level + 1}]]
  set near [mend_grow $box $mend_cell_reach]
  foreach src $srcs {
    if {[string match inst:* $src]} {
      set inst [mend_find_inst [string range $src 5 end]]
      if {$inst eq "NULL"} { error "eco_route_mend: the marker names [string range $src 5 end], which is no cell" }
      dict set moving [$inst getName] $inst
      continue
    }
    if {![string match net:* $src]} continue
    set net [mend_find_net [string range $src 4 end]]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set mend_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[mend_overlap [mend_rect [$iterm getBBox]] $near]} {
        set inst [$iterm getInst]
        dict set moving [$inst getName] $inst
      }
    }
  }
}

# Macros, fixed cells and the clock tree's own cells stay where they are.
global_route -start_incremental
set moved {}
if {$mend_move_cells} {
  dict for {name inst} $moving {
    set keep [expr {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { set keep 1 }
    }
    if {$keep} {
      puts "eco_route_mend: $name stays, as a macro, a fixed cell or a clock tree cell"
      dict unset moving $name
    }
  }
  set old [dict create]
  dict for {name inst} $moving { dict set old $name [concat [$inst getLocation] [$inst getOrient]] }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # A cell that already had the sites free stays put, so the padding grows until each cell has moved.
  set still [dict keys $moving]
  for {set pad $mend} {[llength $still] && $pad <= $mend + 3} {incr pad} {
    set_placement_padding -instances [lmap name $still {sta::find_instance $name}] -left $pad -right $pad
    detailed_placement
    set still [lmap name $still {
      expr {[concat [[dict get $moving $name] getLocation] [[dict get $moving $name] getOrient]] eq [dict get $old $name] ? $name : [continue]}
    }]
  }
  if {[dict size $moving]} {
    set_placement_padding -instances [lmap name [dict keys $moving] {sta::find_instance $name}] -left 0 -right 0
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  if {[llength $still]} { error "eco_route_mend: no free place found for [join $still { }]" }
  dict for {name inst} $moving {
    lappend windows [list [mend_grow [mend_rect [$inst getBBox]] 0.2] 1 3]
    lassign [dict get $old $name] x y orient
    set master [$inst getMaster]
    lappend windows [list [mend_grow [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]] 0.2] 1 3]
    puts "eco_route_mend: $name ([$master getName]) moved from ($x, $y) $orient to [$inst getLocation] [$inst getOrient]"
    lappend moved $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set mend_nets [$net getName] 1
    }
  }
}

# NEIGHBOURS
set neighbour_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
  if {[dict exists $mend_nets [$net getName]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  # A net at a port or a macro pin keeps its wire: routed again by the scratch session, two macro input nets
  # passing by the markers of run lay-685f952 left end-of-line keep-out markers at the macro's pins round
  # after round.
  if {[llength [$net getBTerms]]} continue
  set at_macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set at_macro 1; break }
  }
  if {$at_macro} continue
  set hit 0
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    set box [mend_rect [$guide getBox]]
    foreach window $windows {
      lassign $window wbox low high
      if {$level >= $low && $level <= $high && [mend_overlap $box $wbox]} { set hit 1; break }
    }
    if {$hit} break
  }
  if {$hit} {
    dict set mend_nets [$net getName] 1
    incr neighbour_count
  }
}
set eco_nets [dict keys $mend_nets]
puts "eco_route_mend: mend $mend: [llength $mend_markers] markers, [llength $moved] cells moved,\
  [llength $eco_nets] nets to route again, $neighbour_count of them neighbours by their guides"
