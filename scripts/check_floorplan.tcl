source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/3_place.odb"}]

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A bad case edits the database or the settings in this session before the checks.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set failures 0
proc verdict {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr failures }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($macro_halo * $dbu)}]

# UTILIZATION
# Standard-cell area with taps, without fill, over the core less the union of the macros and their halos.
# The union is measured on the grid of all rectangle edges, so abutting halos are counted once.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
}
set xs [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 1] [lindex $box 3]}]]]
set keepout_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
    foreach box $keepouts {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set keepout_area [expr {$keepout_area + [um [expr {[lindex $xs $i+1] - [lindex $xs $i]}]] * \
          [um [expr {[lindex $ys $j+1] - [lindex $ys $j]}]]}]
        break
      }
    }
  }
}
# The outline is sized on the scan netlist with its taps. Buffers that the flow adds later (source TIMING)
# are shown in the placed figure but not held to the target.
set netlist_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[$inst getSourceType] ne "TIMING"} {
      set netlist_area [expr {$netlist_area + $area}]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $keepout_area}]
set density [expr {$netlist_area / $free_area}]
verdict utilization [expr {abs($density - $density_target) <= 0.02}] [format \
  "placement density %.1f%% on the scan netlist and taps (target %.0f%% within 2 points), %.1f%% placed with buffers, %.1f%% with the macros; %.0f um2 of core less %.0f um2 of macros and halos" \
  [expr {100 * $density}] [expr {100 * $density_target}] [expr {100 * $cell_area / $free_area}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $core_area $keepout_area]

# OUTLINE
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict outline [expr {$ratio >= 0.6 && $ratio <= 0.75}] [format "core %.3f x %.3f um, width to height %.3f (about 2:3, taller north to south)" \
  [um [$core dx]] [um [$core dy]] $ratio]

# KEEP-OUTS
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
      lappend intruders "[$inst getName] in the halo of [$macro getName]"
    }
  }
}
verdict keep-outs [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : "no cell within $macro_halo um of a macro"}]

# MACRO ORIENTATION
# Each memory's pins lie on one edge. The side they face follows from the placed pin shapes.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x
    if {!$found} continue
    set sum [expr {$sum + $x}]
    incr count
  }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}
set wrong {}
foreach inst $macros {
  set name [$inst getName]
  switch -glob -- [[$inst getMaster] getName] {
    fakeram7_2048x39 { set planned east }
    fakeregfile_64x64 { set planned east }
    default { set planned west }
  }
  set side [pin_side $inst]
  if {$side ne $planned} { lappend wrong "$name faces $side, planned $planned" }
}
verdict orientation [expr {![llength $wrong] && [llength $macros] == 14}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "[llength $macros] of 14 memories face their logic"}]

# PIN SIDES
set misplaced {}
set disorder {}
set previous {}
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    hdr_* { set edge west; set layers {M4 M6} }
    res_* { set edge east; set layers {M4 M6} }
    default { set edge north; set layers {M5 M7} }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $edge {
    west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
    east { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
  }
  if {!$on_edge || $layer ni $layers} {
    lappend misplaced "$name on $layer off the $edge edge"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict set positions $bus $bit $along
  }
}
dict for {bus bits} $positions {
  set last -1
  foreach bit [lsort -integer [dict keys $bits]] {
    if {[dict get $bits $bit] <= $last} {
      lappend disorder "$bus\[$bit\]"
      break
    }
    set last [dict get $bits $bit]
  }
}
verdict pins [expr {![llength $misplaced] && ![llength $disorder]}] [expr {[llength $misplaced] || [llength $disorder] ?
  "[llength $misplaced] misplaced[expr {[llength $misplaced] ? " ([lindex $misplaced 0])" : ""}], [llength $disorder] buses out of bit order[expr {[llength $disorder] ? " ([lindex $disorder 0])" : ""}]" :
  "hdr_ west, res_ east, the rest north, every bus in bit order"}]

# SCAN CHAINS
# A chain runs from scan_in[k] through SI and QN of each flop to scan_out[k]. Buffers are looked through.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[loads [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    dict set flops [$inst getName] 0
  } else {
    lappend plain [$inst getName]
  }
}
set lengths {}
set chain_faults {}
set clock_changes 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set previous_clock ""
  while 1 {
    set next [lmap load [loads $net] {
      if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} { set load } else { continue }
    }]
    set out [lmap load [loads $net] {
      if {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$chain\]"} { set load } else { continue }
    }]
    if {[llength $out] && ![llength $next]} break
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops"
      break
    }
    set flop [[lindex $next 0] getInst]
    if {![dict exists $flops [$flop getName]] || [dict get $flops [$flop getName]]} {
      lappend chain_faults "chain $chain meets [$flop getName] twice or off the scan flops"
      break
    }
    dict set flops [$flop getName] 1
    incr length
    set clock [[$flop findITerm CLK] getNet]
    if {$previous_clock ne "" && $clock ne $previous_clock} { incr clock_changes }
    set previous_clock $clock
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
}
set unchained [llength [lmap {name seen} $flops {expr {$seen ? [continue] : $name}}]]
set balanced [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
verdict scan [expr {![llength $chain_faults] && ![llength $plain] && !$unchained && $balanced && [llength $lengths] == $scan_chains}] \
  "[llength $lengths] chains of [join $lengths { }] flops, [llength $plain] plain flops, $unchained scan flops off the chains, $clock_changes changes of clock net[expr {[llength $chain_faults] ? ", [lindex $chain_faults 0]" : ""}]"

# ROUTING LAYERS
# Signals stay on M1 to M7, which is also the top layer that the limits give.
set tech [[ord::get_db] getTech]
set limits [read [set channel [open signoff/tuatara_npe.limits.toml]]]
close $channel
if {![regexp -line {^top_layer\s*=\s*"(M\d)"} $limits -> top_layer]} {
  error "no top_layer in signoff/tuatara_npe.limits.toml"
}
lassign $signal_layers lowest highest
set range_ok [expr {[[$tech findLayer $lowest] getRoutingLevel] >= 1 &&
  [[$tech findLayer $highest] getRoutingLevel] <= [[$tech findLayer $top_layer] getRoutingLevel]}]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND} &&
          [[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} { incr high_pins }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
      incr high_wires
      break
    }
  }
}
verdict routing [expr {$range_ok && !$high_pins && !$high_wires}] \
  "signal layers $lowest to $highest against M1 to $top_layer, $high_pins signal pins and $high_wires nets above $top_layer"

if {$failures} {
  puts "check_floorplan: $failures checks failed on $database"
  exit 1
}
puts "check_floorplan: all checks passed on $database"
