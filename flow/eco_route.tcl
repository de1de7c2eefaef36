# The ECO route: only the nets in eco_nets are routed, and every other wire is kept. Sourced by the passes of the
# timing ECO and by both route stages after it (flow/eco_reroute.tcl, eco/reroute.tcl), with flow_dir, reports,
# eco_nets and eco_name set and the incremental global route started. Each round routes its nets in a scratch
# session that holds the other nets near them as regular nets with FIXED wiring and the rest as special nets,
# splices the result back and then runs the router's own check of the block (drt::check_drc) before and after the
# round; what that check finds new at the round's nets goes into the next round. The forms tried before this one,
# and why each was left, are in runs/flow_closure.rst ("ECO route: three forms tried", "ECO route: more forms",
# "The checked ECO route in the base's chain" and "Held wires as fixed regular nets").
set block [ord::get_db_block]
if {![info exists eco_name]} { set eco_name eco }
set route_dir $flow_dir/${eco_name}_route
file mkdir $route_dir
set start [clock seconds]
# A pass that changed no net routes nothing, and its report says so.
if {![llength $eco_nets]} {
  set channel [open $reports/${eco_name}_drc.rpt w]
  close $channel
  puts "eco_route: no net changed, nothing routed"
  return
}
# Twelve rounds at most: on the revision's 212 changed nets, eleven rounds in two invocations ended clean
# (runs/flow_closure.rst, forms 8 and 9).
if {![info exists eco_route_rounds]} { set eco_route_rounds 12 }
if {![info exists eco_scratch_iterations]} { set eco_scratch_iterations 10 }

# NETS TO ROUTE
# The wires of every other net are recorded first, so that the end can show that none of them changed.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { return {} }
  return [list [$wire count] [$wire length]]
}
set all_rerouted [dict create]
foreach name $eco_nets { dict set all_rerouted $name 1 }
set held_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $all_rerouted [$net getName]]} continue
  dict set held_wires [$net getName] [wire_signature $net]
}
foreach name $eco_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/${eco_name}_congestion.rpt

# ROUNDS
# Each round routes its nets in a scratch session where every other net is held. A marker left by a round
# names the nets that meet there; the next round routes those again, held neighbours included, and the
# record counts those neighbours. The scratch router does not see every rule against the held wires, so the
# router's check of the block after each round adds what it finds (CHECK AGAINST THE HELD WIRES below); sign-off's
# routing, DRC and LVS checks judge the result.
set neighbours {}
set no_access 0
# Held nets that the router's check found at a marker against a routed net: the scratch session then holds them as
# regular nets with their wiring and every pin, so that its router sees them under every rule.
set regular_held [dict create]
# Cells named by a marker of the router's check, kept in every later scratch session; the markers that a round
# counted, so that one found again in the next round is known.
set marker_cells [dict create]
set counted_keys [dict create]
# Reach of the scratch session's window, in global routing cells (570 nm): cells, and the held wiring.
if {![info exists cell_reach]} { set cell_reach 3 }
if {![info exists wire_reach]} { set wire_reach 4 }
set round_nets $eco_nets
for {set round 1} {1} {incr round} {
set eco_nets $round_nets
set rerouted [dict create]
foreach name $eco_nets { dict set rerouted $name 1 }

# HELD NETS
# On a routed block the detailed router assigns tracks to every guide and rips up any regular net near a marker,
# so the nets in eco_nets are routed in a scratch session where the other nets near them are regular nets with
# FIXED wiring and no pins, which the router neither moves nor rips up but checks under every rule (as special
# nets, their corner spacings went unchecked: runs/flow_closure.rst), and the rest are special nets. That session
# reads a DEF written here, because special nets made from the database crash the router.
write_def $route_dir/eco_in.def
write_guides $route_dir/eco_all.guides

set channel [open $route_dir/eco_all.guides]
set output [open $route_dir/eco.guides w]
set copy 0
while {[gets $channel line] >= 0} {
  if {$line ne "(" && $line ne ")" && [llength $line] == 1} {
    set copy [expr {[dict exists $rerouted $line] || [dict exists $regular_held $line]}]
  }
  if {$copy} { puts $output $line }
}
close $channel
close $output

# A regular wire ends half its width past each point unless the point gives its own extension.
proc path_width {net layer taper} {
  set rule [$net getNonDefaultRule]
  if {!$taper && $rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} { return [$layer_rule getWidth] }
  }
  return [$layer getWidth]
}

proc special_shapes {net text} {
  set tech [ord::get_db_tech]
  set shapes {}
  set tokens [regexp -all -inline {[^\s()]+|\(|\)} $text]
  set count [llength $tokens]
  for {set i [lsearch -regexp $tokens {^(ROUTED|FIXED|COVER)$}]} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    switch -- $token {
      ROUTED - FIXED - COVER - NEW {
        set layer [$tech findLayer [lindex $tokens [incr i]]]
        set taper [expr {[lindex $tokens [expr {$i + 1}]] eq "TAPER"}]
        incr i $taper
        set width [path_width $net $layer $taper]
        set last {}
      }
      ( {
        set close [lsearch -exact -start $i $tokens )]
        lassign [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]] x y ext
        if {$x eq "*"} { set x [lindex $last 0] }
        if {$y eq "*"} { set y [lindex $last 1] }
        if {$ext eq ""} { set ext [expr {$width / 2}] }
        if {[llength $last]} {
          lassign $last x0 y0 ext0
          if {$x0 > $x || $y0 > $y} {
            lassign [list $x $y $ext $x0 $y0 $ext0] x0 y0 ext0 x1 y1 ext1
          } else {
            lassign [list $x $y $ext] x1 y1 ext1
          }
          set half [expr {$width / 2}]
          if {$y0 == $y1} {
            set box [list [expr {$x0 - $ext0}] [expr {$y0 - $half}] [expr {$x1 + $ext1}] [expr {$y1 + $half}]]
          } else {
            set box [list [expr {$x0 - $half}] [expr {$y0 - $ext0}] [expr {$x1 + $half}] [expr {$y1 + $ext1}]]
          }
          lappend shapes "+ RECT [$layer getName] ( [lrange $box 0 1] ) ( [lrange $box 2 3] )"
        }
        set last [list $x $y $ext]
        set i $close
      }
      RECT {
        lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] dx1 dy1 dx2 dy2
        lassign $last x y
        set box [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        lappend shapes "+ RECT [$layer getName] ( [lrange $box 0 1] ) ( [lrange $box 2 3] )"
        incr i 6
      }
      ";" break
      default {
        set via [$tech findVia $token]
        if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $token] }
        if {$via eq "NULL"} { error "[$net getName]: $token in its routing is no via" }
        lassign $last x y
        lappend shapes "+ ROUTED [$layer getName] 0 ( $x $y ) $token"
        set bottom [$via getBottomLayer]
        set layer [expr {[$bottom getName] eq [$layer getName] ? [$via getTopLayer] : $bottom}]
        set width [path_width $net $layer 0]
        set last [list $x $y [expr {$width / 2}]]
      }
    }
  }
  return $shapes
}

# A net's wiring in DEF text, with spacing and the closing semicolon taken out, to compare what the scratch
# session wrote with what went in.
proc wiring_key {text} {
  return [join [regexp -all -inline {[^\s;]+} $text] { }]
}

# A net's wiring in DEF text, with spacing and the closing semicolon taken out, to compare what the scratch
# session wrote with what went in.
proc wiring_key {text} {
  return [join [regexp -all -inline {[^\s;]+} $text] { }]
}

# CELLS AND WIRES NEAR THE ROUND'S NETS
# Pin access in the scratch session covers every cell it is given (5:55 for the whole block at four threads, 1:41
# for the 13,352 cells near the pins), and its router works through every tile that holds a wire: with the whole
# block's wiring held, a round of three nets took two iterations of 3 min 40 s and 21 GB each (run fixed-base2-798cf8a).
# With only the held wiring within eight cells of 39 clock nets (20,359 nets) it still took 3 min 6 s an iteration,
# against 37 s with every held net special (run local-ffb51e1). So the session holds the macros, the cells within
# $cell_reach global routing cells of a pin or a guide of a net of the round and the cells named by an earlier marker;
# the held nets whose wiring comes within $wire_reach cells of them as regular nets with FIXED wiring, and every other
# held net as special shapes. The router left a guide by up to four cells in run fixed-base2-798cf8a (a short on M2
# with a cell two um from the net's guides), and what the session leaves out or holds as special is still seen by
# the router's check of the whole box after the round (CHECK AGAINST THE HELD WIRES), whose markers bring their nets
# and cells into the next round. Cell pins are on M1, which the signal routes use only at their own pins.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
proc cell_range {box} {
  global grid_x grid_y step_x step_y
  lassign $box x1 y1 x2 y2
  set range {}
  foreach {low high} [list $x1 $x2] origin [lindex $grid_x 0] step $step_x count [llength $grid_x] {
    lappend range [expr {max(0, min($count - 1, ($low - $origin) / $step))}] \
      [expr {max(0, min($count - 1, ($high - $origin) / $step))}]
  }
  foreach {low high} [list $y1 $y2] origin [lindex $grid_y 0] step $step_y count [llength $grid_y] {
    lappend range [expr {max(0, min($count - 1, ($low - $origin) / $step))}] \
      [expr {max(0, min($count - 1, ($high - $origin) / $step))}]
  }
  return $range
}
proc in_window {name box reach} {
  upvar #0 $name window
  lassign [cell_range $box] i1 i2 j1 j2
  for {set i $i1} {$i <= $i2} {incr i} {
    for {set j $j1} {$j <= $j2} {incr j} {
      if {[info exists window($i,$j)] && $window($i,$j) <= $reach} { return 1 }
    }
  }
  return 0
}
proc mark_window {name boxes reach} {
  upvar #0 $name window
  array unset window
  set front {}
  foreach box $boxes {
    lassign [cell_range $box] i1 i2 j1 j2
    for {set i $i1} {$i <= $i2} {incr i} {
      for {set j $j1} {$j <= $j2} {incr j} {
        if {![info exists window($i,$j)]} {
          set window($i,$j) 0
          lappend front $i $j
        }
      }
    }
  }
  for {set distance 1} {$distance <= $reach} {incr distance} {
    set next {}
    foreach {i j} $front {
      foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
          set cell [expr {$i + $di}],[expr {$j + $dj}]
          if {![info exists window($cell)]} {
            set window($cell) $distance
            lappend next [expr {$i + $di}] [expr {$j + $dj}]
          }
        }
      }
    }
    set front $next
  }
}
set pin_boxes {}
foreach name $eco_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # The cells under the net's guides too: a long net routed over cells that the scratch session leaves out
  # shorted into them on the first signed-off try.
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
mark_window cell_window $pin_boxes [expr {max($cell_reach, $wire_reach)}]
# Bins of 8 x 8 global routing cells that hold a cell of the window within wire_reach, so that a held net's segments
# are first tested against a few bins and only then cell by cell.
array unset near_bins
foreach {key distance} [array get cell_window] {
  if {$distance > $wire_reach} continue
  lassign [split $key ,] i j
  set near_bins([expr {$i / 8}],[expr {$j / 8}]) 1
}
set bin_x [expr {8 * $step_x}]
set bin_y [expr {8 * $step_y}]
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
set needed_cells $marker_cells
dict for {name flag} $regular_held {
  foreach iterm [[$block findNet $name] getITerms] { dict set needed_cells [[$iterm getInst] getName] 1 }
}

# The paths of a held net's wiring (DEF text from "+ ROUTED" on; each path one segment, via or patch) that come
# within reach of the round's nets, tested first against a few bins and then cell by cell.
proc near_paths {text reach} {
  set kept {}
  regsub {^\s*\+\s*ROUTED\s+} $text {} text
  set text [string trimright $text " \n;"]
  foreach path [split [regsub -all {\s+NEW\s+} $text \x01] \x01] {
    set points [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)} $path]
    if {![llength $points]} { error "eco_route: a path without a point in a held wiring: $path" }
    lassign $points match x1 y1
    set x2 $x1
    set y2 $y1
    if {[llength $points] > 3} {
      lassign [lrange $points 3 5] match x2 y2
      if {$x2 eq "*"} { set x2 $x1 }
      if {$y2 eq "*"} { set y2 $y1 }
    }
    set box [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    lassign $box bx1 by1 bx2 by2
    set hit 0
    for {set bi [expr {($bx1 - $::origin_x) / $::bin_x}]} {$bi <= ($bx2 - $::origin_x) / $::bin_x} {incr bi} {
      for {set bj [expr {($by1 - $::origin_y) / $::bin_y}]} {$bj <= ($by2 - $::origin_y) / $::bin_y} {incr bj} {
        if {[info exists ::near_bins($bi,$bj)]} { set hit 1 }
      }
    }
    if {$hit && [in_window cell_window $box $reach]} { lappend kept $path }
  }
  return $kept
}

set channel [open $route_dir/eco_in.def]
set output [open $route_dir/eco_held.def w]
set components {}
set held_wiring [dict create]
set fixed_wiring [dict create]
set kept_cells [dict create]
set special {}
set regular {}
set statement {}
set section {}
while {[gets $channel line] >= 0} {
  if {[regexp {^(COMPONENTS|SPECIALNETS|NETS) \d+ ;$} $line -> section]} continue
  if {$section eq ""} {
    puts $output $line
    continue
  }
  if {[regexp {^END (COMPONENTS|SPECIALNETS|NETS)$} $line -> ending]} {
    if {$ending eq "COMPONENTS"} {
      puts $output "COMPONENTS [llength $components] ;"
      puts $output [join $components \n]
      puts $output "END COMPONENTS"
    } elseif {$ending eq "NETS"} {
      puts $output "SPECIALNETS [llength $special] ;"
      puts $output [join $special \n]
      puts $output "END SPECIALNETS"
      puts $output "NETS [llength $regular] ;"
      puts $output [join $regular \n]
      puts $output "END NETS"
    }
    set section {}
    continue
  }
  append statement $line \n
  if {![string match "*;" $line]} continue
  regexp {^\s*-\s+(\S+)} $statement -> name
  if {$section eq "COMPONENTS"} {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [dict exists $needed_cells [$inst getName]]
        || [in_window cell_window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $cell_reach]} {
      lappend components [string trimright $statement]
      dict set kept_cells $name 1
    }
  } elseif {$section eq "SPECIALNETS"} {
    # The supply nets list every cell, and keep only the cells in the window.
    set wiring [string first "+ ROUTED" $statement]
    set head [string range $statement 0 [expr {$wiring < 0 ? "end" : $wiring - 1}]]
    set text {}
    set from 0
    foreach {match cell} [regexp -all -inline -indices {\(\s*(\S+)\s+\S+\s*\)} $head] {
      append text [string range $head $from [expr {[lindex $match 0] - 1}]]
      if {[string range $head {*}$cell] in {* PIN} || [dict exists $kept_cells [string range $head {*}$cell]]} {
        append text [string range $head {*}$match]
      }
      set from [expr {[lindex $match 1] + 1}]
    }
    append text [string range $head $from end]
    if {$wiring >= 0} { append text [string range $statement $wiring end] }
    lappend special [string trimright $text]
  } elseif {[dict exists $rerouted $name]} {
    lappend regular [string trimright $statement]
  } elseif {[dict exists $regular_held $name]} {
    set wiring [string first "+ ROUTED" $statement]
    if {$wiring < 0} { error "eco_route: the held net $name has no routed wiring in the DEF" }
    lappend regular [string trimright $statement]
    dict set held_wiring $name [wiring_key [string range $statement $wiring end]]
  } else {
    # Held nets keep no pins, so that the cells outside the window can be left out, and only the wiring near the
    # round's nets.
    set use SIGNAL
    regexp {\+ USE (\S+)} $statement -> use
    set wiring [string first "+ ROUTED" $statement]
    set paths {}
    if {$wiring >= 0} { set paths [near_paths [string range $statement $wiring end] $wire_reach] }
    if {[llength $paths]} {
      # Only the paths near the round's nets: with whole nets, 15,958 held nets within two cells of the clock
      # pass's 39 nets still made an iteration 3 min long. What is left out is seen by the check after the round.
      lappend regular "    - $name + USE $use\n      + FIXED [join $paths "\n      NEW "] ;"
      dict set fixed_wiring $name 1
    } else {
      # Farther off, as special shapes, which cost the router little.
      set shapes {}
      if {$wiring >= 0} { set shapes [special_shapes [$block findNet $name] $statement] }
      lappend special "[join [list "    - $name + USE $use" {*}$shapes] "\n      "] ;"
    }
  }
  set statement {}
}
close $channel
close $output
puts "eco_route: [llength $eco_nets] nets to route, [dict size $held_wiring] held nets at earlier markers as regular nets,\
  [dict size $fixed_wiring] held nets with fixed wiring near them, [llength $special] special nets,\
  [llength $components] cells kept"

# SCRATCH ROUTE
set channel [open $route_dir/eco_route_scratch_$round.tcl w]
puts $channel "read_lef $lef_dir/asap7_tech_1x_201209.lef"
foreach vt {L SL R} {
  puts $channel "read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef"
}
foreach master $memory_masters {
  puts $channel "read_lef $lef_dir/$master.lef"
}
puts $channel "read_def $route_dir/eco_held.def
set_thread_count [ord::thread_count]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_guides $route_dir/eco.guides
detailed_route -output_drc $reports/${eco_name}_drc_$round.rpt -verbose 1 -droute_end_iter $eco_scratch_iterations
write_def $route_dir/eco_routed.def"
close $channel
# The router stops with DRT-1231 on a pin of a net that keeps its wiring when none of the pin's access points
# lies in the routing window that reaches it (seen in the database itself on a pin of a base net). That net's
# wire is then removed too and the round starts again with it among the nets to route, ten times at most (signoff
# help closing, asap7).
if {[catch {exec [info nameofexecutable] -no_init -exit $route_dir/eco_route_scratch_$round.tcl \
    > $route_dir/eco_route_scratch_$round.log 2>@1} failure]} {
  set channel [open $route_dir/eco_route_scratch_$round.log]
  set log [read $channel]
  close $channel
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    error "eco_route: the scratch session of round $round failed: $failure"
  }
  if {[incr no_access] > 10} { error "eco_route: DRT-1231 more than ten times, the last on $pin" }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco_route: DRT-1231 names $pin, whose cell is not in the database" }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  set name [$net getName]
  if {[dict exists $rerouted $name]} { error "eco_route: DRT-1231 on $pin of $name, a net that was being routed" }
  puts "eco_route: round $round: DRT-1231 at $pin, the wire of $name is removed and the round starts again"
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
  dict unset regular_held $name
  if {![dict exists $all_rerouted $name]} {
    lappend neighbours $name
    dict set all_rerouted $name 1
    dict unset held_wires $name
  }
  set round_nets [concat $eco_nets [list $name]]
  incr round -1
  continue
}

# SPLICE
proc encode_wire {net text} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set rule [$net getNonDefaultRule]
  set encoder [odb::new_dbWireEncoder]
  odb::dbWireEncoder_begin $encoder [odb::dbWire_create $net]
  set tokens [regexp -all -inline {[^\s()]+|\(|\)} $text]
  set count [llength $tokens]
  for {set i [lsearch -exact $tokens ROUTED]} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    switch -- $token {
      ROUTED - NEW {
        set layer [$tech findLayer [lindex $tokens [incr i]]]
        set taper [expr {[lindex $tokens [expr {$i + 1}]] eq "TAPER"}]
        incr i $taper
        set layer_rule [expr {$rule eq "NULL" || $taper ? "NULL" : [$rule getLayerRule $layer]}]
        if {$layer_rule ne "NULL"} {
          odb::dbWireEncoder_newPath $encoder $layer ROUTED $layer_rule
        } else {
          odb::dbWireEncoder_newPath $encoder $layer ROUTED
        }
      }
      ( {
        set close [lsearch -exact -start $i $tokens )]
        lassign [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]] x y ext
        if {$x ne "*"} { set px $x }
        if {$y ne "*"} { set py $y }
        if {$ext eq ""} {
          odb::dbWireEncoder_addPoint $encoder $px $py
        } else {
          odb::dbWireEncoder_addPoint $encoder $px $py $ext
        }
        set i $close
      }
      RECT {
        odb::dbWireEncoder_addRect $encoder {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
        incr i 6
      }
      ";" break
      default {
        if {[set via [$tech findVia $token]] ne "NULL"} {
          odb::dbWireEncoder_addTechVia $encoder $via
        } elseif {[set via [$block findVia $token]] ne "NULL"} {
          odb::dbWireEncoder_addVia $encoder $via
        } else {
          error "[$net getName]: $token in its routing is no via"
        }
      }
    }
  }
  odb::dbWireEncoder_end $encoder
  odb::delete_dbWireEncoder $encoder
}

set held_changed {}
set channel [open $route_dir/eco_routed.def]
set section 0
set statement {}
set spliced 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS \d+ ;$} $line]} {
    set section 1
    continue
  }
  if {!$section} continue
  if {$line eq "END NETS"} break
  append statement $line \n
  if {![string match "*;" $line]} continue
  regexp {^\s*-\s+(\S+)} $statement -> name
  if {[dict exists $held_wiring $name]} {
    set wiring [string first "+ ROUTED" $statement]
    if {$wiring < 0 || [wiring_key [string range $statement $wiring end]] ne [dict get $held_wiring $name]} {
      lappend held_changed $name
    }
    set statement {}
    continue
  }
  # Held nets, under whatever escaping of their names the scratch session writes.
  if {[dict exists $fixed_wiring $name] || ![dict exists $rerouted $name]} {
    set statement {}
    continue
  }
  if {![dict exists $rerouted $name]} { error "eco_route: $name was routed in the scratch session" }
  if {[string first "+ ROUTED" $statement] >= 0} {
    encode_wire [$block findNet $name] $statement
    incr spliced
  }
  set statement {}
}
close $channel

set channel [open $reports/${eco_name}_drc_$round.rpt]
set drc_text [read $channel]
close $channel
set scratch_markers [llength [regexp -all -inline -line {^violation type} $drc_text]]
set marker_nets [regexp -all -inline {net:(\S+)} $drc_text]
set markers $scratch_markers
foreach {match name} [regexp -all -inline {inst:(\S+)} $drc_text] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { dict set marker_cells [$inst getName] 1 }
}
# A net of the round that the scratch session left without a wire, under whatever name it wrote, is one more marker.
set unwired {}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL" || [$net getWire] eq ""} { lappend unwired $name }
}
if {[llength $unwired]} {
  puts "eco_route: round $round: [llength $unwired] nets without a wire after the splice, such as [lrange $unwired 0 4]"
  incr markers [llength $unwired]
  foreach name $unwired { lappend marker_nets net:$name $name }
}

# CHECK AGAINST THE HELD WIRES
# The scratch router takes the held nets for special ones and does not check corner spacing against them, which
# sign-off's routing and DRC checks then found (runs/flow_closure.rst, "ECO route: three forms tried"). So the
# router's own check (drt::check_drc) reads the whole block as regular nets, from a DEF, before the round's
# nets were routed and after they were spliced in, over the box of their guides. It reports markers that the
# block had before as well (993 on the signed-off revision, which sign-off passes), so a marker counts only when
# it is new, names two nets or more, and one of them is a net of this round; its nets go into the next round.
write_def $route_dir/eco_after.def
set die [$block getDieArea]
set box_x1 [$die xMax]; set box_y1 [$die yMax]; set box_x2 [$die xMin]; set box_y2 [$die yMin]
foreach name $eco_nets {
  foreach guide [[$block findNet $name] getGuides] {
    set b [$guide getBox]
    set box_x1 [expr {min($box_x1, [$b xMin] - 2 * $step_x)}]
    set box_y1 [expr {min($box_y1, [$b yMin] - 2 * $step_y)}]
    set box_x2 [expr {max($box_x2, [$b xMax] + 2 * $step_x)}]
    set box_y2 [expr {max($box_y2, [$b yMax] + 2 * $step_y)}]
  }
}
set check_box [list [expr {max($box_x1, [$die xMin])}] [expr {max($box_y1, [$die yMin])}] \
  [expr {min($box_x2, [$die xMax])}] [expr {min($box_y2, [$die yMax])}]]
set check_keys [dict create]
foreach side {before after} def [list $route_dir/eco_in.def $route_dir/eco_after.def] {
  set channel [open $route_dir/eco_check_${side}_$round.tcl w]
  puts $channel "read_lef $lef_dir/asap7_tech_1x_201209.lef"
  foreach vt {L SL R} { puts $channel "read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef" }
  foreach master $memory_masters { puts $channel "read_lef $lef_dir/$master.lef" }
  puts $channel "set_thread_count [ord::thread_count]
read_def $def
drt::check_drc -box {$check_box} -output_file $route_dir/eco_check_${side}_$round.rpt"
  close $channel
  file delete -force $route_dir/eco_check_${side}_$round.rpt
  exec [info nameofexecutable] -no_init -exit $route_dir/eco_check_${side}_$round.tcl \
    > $route_dir/eco_check_${side}_$round.log 2>@1
  if {![file exists $route_dir/eco_check_${side}_$round.rpt]} {
    error "eco_route: the router's check wrote no report for the $side side of round $round"
  }
  set channel [open $route_dir/eco_check_${side}_$round.rpt]
  set text [read $channel]
  close $channel
  set keys {}
  foreach {match kind srcs bbox layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $text] {
    lappend keys [list $kind $layer $bbox [lsort [regexp -all -inline {\S+:\S+} $srcs]]]
  }
  if {[llength $keys] != [llength [regexp -all -inline -line {^violation type} $text]]} {
    error "eco_route: a marker of $route_dir/eco_check_${side}_$round.rpt was not parsed"
  }
  dict set check_keys $side $keys
}
set before_keys [dict create]
foreach key [dict get $check_keys before] { dict set before_keys $key 1 }
set check_markers 0
set round_keys [dict create]
foreach key [dict get $check_keys after] {
  set srcs [lsort -unique [lindex $key 3]]
  # A short, or a marker against a cell, counts new or not when one of its nets is routed by this step or one of its
  # cells has a pin on such a net: a held wire that a new cell now sits on was there before the first round
  # (form 7 of runs/flow_closure.rst), and every net in the marker is routed again. One that touches nothing of this
  # step is the block's own and is listed, not counted: the signed-off revision had none (runs/flow_closure.rst).
  if {[lindex $key 0] eq "Short" || [lsearch -glob $srcs inst:*] >= 0} {
    set shorted {}
    set marker_insts {}
    set related 0
    foreach src $srcs {
      if {[string match inst:* $src]} {
        set inst [$block findInst [string range $src 5 end]]
        if {$inst eq "NULL"} { error "eco_route: the router's check names [string range $src 5 end], which is no cell" }
        lappend marker_insts [$inst getName]
        foreach iterm [$inst getITerms] {
          set pin_net [$iterm getNet]
          if {$pin_net ne "NULL" && [dict exists $all_rerouted [$pin_net getName]]} { set related 1 }
        }
        continue
      }
      if {![string match net:* $src]} continue
      set net [$block findNet [string range $src 4 end]]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend shorted [$net getName]
      if {[dict exists $all_rerouted [$net getName]]} { set related 1 }
    }
    if {[llength $shorted] && ($related || ![dict exists $before_keys $key])} {
      incr check_markers
      dict set round_keys $key 1
      puts "eco_route: round $round: the router's check: [lindex $key 0] on [lindex $key 1] at [lindex $key 2], $srcs"
      foreach name $shorted { lappend marker_nets net:$name $name }
      # The cells at the marker go into every later scratch session, so that its router sees them.
      foreach name $marker_insts { dict set marker_cells $name 1 }
      continue
    }
    if {[llength $shorted] && $round == 1} {
      puts "eco_route: the block's own marker, not counted: [lindex $key 0] on [lindex $key 1] at [lindex $key 2], $srcs"
    }
  }
  if {[dict exists $before_keys $key]} continue
  if {[llength $srcs] < 2} continue
  set ours {}
  set theirs {}
  foreach src $srcs {
    if {![string match net:* $src]} continue
    set net [$block findNet [string range $src 4 end]]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[dict exists $rerouted [$net getName]]} { lappend ours [$net getName] } else { lappend theirs [$net getName] }
  }
  if {![llength $ours]} continue
  incr check_markers
  dict set round_keys $key 1
  puts "eco_route: round $round: the router's check: [lindex $key 0] on [lindex $key 1] at [lindex $key 2], $srcs"
  # The round's own nets are routed again; a held net at the marker keeps its wiring and goes into the next
  # scratch session as a regular net, where the router sees it. A marker that the round before counted as well
  # outlived that, and every net in it is routed again, held ones included.
  foreach name $ours { lappend marker_nets net:$name $name }
  foreach name $theirs {
    if {[dict exists $counted_keys $key]} {
      lappend marker_nets net:$name $name
    } else {
      dict set regular_held $name 1
    }
  }
}
set counted_keys $round_keys
incr markers $check_markers
if {[llength $held_changed]} {
  puts "eco_route: round $round: the scratch session changed the wiring of [llength $held_changed] held regular nets,\
    such as [lrange $held_changed 0 9]"
  incr markers [llength $held_changed]
  foreach name $held_changed { lappend marker_nets net:$name $name }
}
puts "eco_route: round $round: [llength $eco_nets] nets routed, $scratch_markers markers in the scratch session,\
  $check_markers new markers in the router's check of the block ([llength [dict get $check_keys before]] before,\
  [llength [dict get $check_keys after]] after)"
if {!$markers || $round == $eco_route_rounds} break
set round_nets {}
foreach {match name} $marker_nets {
  if {$name in $round_nets} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_route: the marker names $name, which is no net" }
  if {[$net isSpecial]} continue
  # The report escapes brackets that the database name may not, so the database's own name is used.
  set name [$net getName]
  if {$name in $round_nets} continue
  lappend round_nets $name
  dict unset regular_held $name
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
  if {![dict exists $all_rerouted $name]} {
    lappend neighbours $name
    dict set all_rerouted $name 1
    dict unset held_wires $name
  }
}
if {![llength $round_nets]} break
}
file copy -force $reports/${eco_name}_drc_$round.rpt $reports/${eco_name}_drc.rpt

# CHECKS
set moved 0
set moved_names {}
dict for {name signature} $held_wires {
  if {[wire_signature [$block findNet $name]] ne $signature} { lappend moved_names $name }
}
set moved [llength $moved_names]
if {$moved} { puts "eco_route: wiring changed on [join [lrange $moved_names 0 19] { }]" }
puts "eco_route: [dict size $all_rerouted] nets routed again in $round rounds and [expr {[clock seconds] - $start}] s,\
  [llength $neighbours] of them neighbours at markers, $markers markers, $moved other nets with changed wiring"
if {$markers || $moved} { error "eco_route: the ECO route is not clean" }
