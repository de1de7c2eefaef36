source flow/kit.tcl
source flow/settings.tcl
source flow/scan.tcl
set flow_dir $::env(FLOW_DIR)

# NETLIST
read_verilog $flow_dir/1_synth.v
link_design tuatara_npe
set_dont_use $dont_use_cells
read_constraints constraints/func.sdc

# SCAN FLOPS
# The core is sized on the scan netlist, so the swap comes first. Chains are stitched after global placement.
swap_scan_flops
check_gate_test_enables

# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACROS
# Memories are found by master and placed in stripes from west to east. R0 and MX have the pins on the west
# edge and MY on the east edge. Every pin row keeps the pitch of the M4 tracks.
proc memories {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc memory_size {master} {
  set master [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# x and y are the lower left corner in um. The corner is snapped to the 54 nm site grid in x and up to
# the 48 nm M4 pitch in y, which puts every memory pin on an M4 track. Returns the top edge in um.
proc place_memory {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x / 0.054) * 54 * $dbu / 1000}]
  # Mirrored about the x axis, a pin's centre lies at the memory's height less its own offset. The
  # fakeregfile's pins then stand 8 nm off the grid of a corner on the 48 nm pitch, so the corner takes
  # those 8 nm.
  set shift [expr {$orientation eq "MX" ? 8 : 0}]
  set y [expr {(int(ceil(($y - $shift / 1000.0) / 0.048 - 1e-6)) * 48 + $shift) * $dbu / 1000}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return [expr {[[$inst getBBox] yMax] / double($dbu)}]
}

# Stacks memories upwards from bottom with their edges touching, and returns the top edge.
proc stack_memories {insts x bottom orientation} {
  set y $bottom
  foreach inst $insts {
    set y [place_memory $inst $x $y $orientation]
  }
  return $y
}

set function_table [memories fakeram7_2048x39]
set banks [memories fakeregfile_64x64]
set small_tables [memories fakeram_256x64]
set policy [memories fakeram7_256x256]
if {[llength $function_table] != 1 || [llength $banks] != 9 || [llength $small_tables] != 3 || [llength $policy] != 1} {
  error "expected 1, 9, 3 and 1 memories of the four masters"
}
foreach inst $small_tables {
  dict set small_table [lindex [split [$inst getName] .] 0] $inst
}
lassign [memory_size fakeram7_2048x39] table_width table_height
lassign [memory_size fakeregfile_64x64] bank_width bank_height
lassign [memory_size fakeram_256x64] store_width store_height
lassign [memory_size fakeram7_256x256] policy_width policy_height
set middle [expr {($core_bottom + $core_top) / 2}]

# Strip widths between the macro columns, west to east, in um.
set lookup_width 13.0
set spine_width 14.5
set output_width 14.48

# Function table against the west edge, pins east towards the lookup strip.
place_memory $function_table $core_left [expr {$middle - $table_height / 2}] MY

# FIFO banks in two columns with a spine between them. The east column holds banks 5 to 8 under lane 0's
# microcode store and stands against the north edge. Its store is aligned on the east edge of the banks, so
# the column's back is straight for the dispatch strip. Below the column every horizontal layer is free: a
# column of full height would leave the west to east traffic of the whole block only M6 there. The west
# column holds banks 0 to 4, with banks 3 and 4, which the lookup reads, at its middle, and ends under the
# store.
# Memories abut in each column.
set west_column_x [expr {$core_left + $table_width + $lookup_width + 2 * $macro_halo}]
set east_column_x [expr {$west_column_x + $bank_width + $spine_width + 2 * $macro_halo}]
set store_bottom [expr {$core_top - $store_height - 0.048}]
# Both columns face east. The read data of every bank goes east to the lanes, and with the east column
# facing the spine, its read data climbed to M6 at the spine face, where its write data and mask ties
# arrived and the west column's read data passed over. Every routing, DRC and LVS marker of the first two
# routed blocks lay at that face (97 and 47 markers). Facing the dispatch strip, the east column's read
# data leaves on M4 towards the lanes, and only its write data crosses the column.
set east_banks [lmap index {8 7 6 5} {lindex $banks $index}]
stack_memories $east_banks $east_column_x [expr {$store_bottom - 4 * ($bank_height + 0.048)}] MY
place_memory [dict get $small_table u_lane0] [expr {$east_column_x + $bank_width - $store_width}] $store_bottom R0
set west_column [lmap index {2 4 3 1 0} {lindex $banks $index}]
stack_memories $west_column $west_column_x [expr {$store_bottom - 5 * ($bank_height + 0.048)}] MY

# The tables column on the east side of the middle, pins west towards the dispatch logic: lane 1's
# microcode store against the south edge, facing its sequencer under the east column, then the policy
# table and the adjacency table. The output strip runs along the east edge.
set tables_x [expr {$core_right - $output_width - $macro_halo - $policy_width}]
set top [place_memory [dict get $small_table u_lane1] $tables_x $core_bottom R0]
set top [place_memory $policy $tables_x [expr {$top + 2 * $macro_halo}] R0]
place_memory [dict get $small_table u_dispatch] $tables_x [expr {$top + 2 * $macro_halo}] R0

# Macro placement is legal only inside the core, off the other macros, with every pin on an M4 track.
set m4_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {$found && [lsearch -sorted -integer $m4_tracks $y] < 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
    }
  }
  lappend placed $inst
}

# CHANNELS
# A gap under 10 um between two macros is a routing channel: a soft blockage keeps the placer out of it.
set channel_limit [expr {round(10.0 * $dbu)}]
foreach first $placed {
  foreach second $placed {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
    set gap_y [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
    if {$gap_x > $dbu && $gap_x < $channel_limit && $gap_y < 0} {
      set box [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
        [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
    } elseif {$gap_y > $dbu && $gap_y < $channel_limit && $gap_x < 0} {
      set box [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
        [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
    } else {
      continue
    }
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
    puts "floorplan: soft blockage between [$first getName] and [$second getName]"
  }
}

# PINS
# Each edge takes its ports in bit order. Pins alternate between the two layers of the edge, each on
# its own tracks, so neighbours on one layer stand at least two tracks apart.
proc edge_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {![string match $pattern $name] && ![string match "$pattern\\\[*" $name]} continue
      if {$bterm in $found} continue
      set bit 0
      regexp {^(.*)\[(\d+)\]$} $name -> name bit
      lappend bits [list $name $bit $bterm]
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $bits]] {
      lappend found [lindex $entry 2]
    }
  }
  return $found
}

# Places the ports evenly along one edge between start and end (um along the edge), on slots of the
# given layers. blocked lists ranges along the edge where the first layer may not be used.
proc place_edge {ports edge layers start end {blocked {}}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set step 0
    foreach track $tracks {
      set position [expr {$track / double($dbu)}]
      if {$position < $start || $position > $end} continue
      if {[incr step] % 2} continue
      set free 1
      if {$layer_name eq [lindex $layers 0]} {
        foreach range $blocked {
          if {$position > [lindex $range 0] && $position < [lindex $range 1]} { set free 0 }
        }
      }
      if {$free} { lappend slots [list $position $layer_name [$layer getWidth]] }
    }
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $ports]
  if {[llength $slots] < $count} {
    error "[llength $slots] pin slots on the $edge edge for $count ports"
  }
  set die_right [expr {[$die xMax] / double($dbu)}]
  set die_top [expr {[$die yMax] / double($dbu)}]
  for {set index 0} {$index < $count} {incr index} {
    set slot [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]]
    lassign $slot position layer_name width
    set width [expr {$width / double($dbu)}]
    switch $edge {
      west { set location [list 0.2 $position]; set size [list 0.4 $width] }
      east { set location [list [expr {$die_right - 0.2}] $position]; set size [list 0.4 $width] }
      north { set location [list $position [expr {$die_top - 0.2}]]; set size [list $width 0.4] }
    }
    place_pin -pin_name [[lindex $ports $index] getName] -layer $layer_name -location $location \
      -pin_size $size -placed_status
  }
}

set header_ports [edge_ports {hdr_valid hdr_ready hdr_window hdr_meta}]
set result_ports [edge_ports {res_valid res_ready res_window res_desc res_fwd res_meta}]
set north_ports [edge_ports {clk rst_n axi_clk_en s_axi_aresetn s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*
  scan_en scan_in scan_out}]
set table_box [$function_table getBBox]
set table_span [list [expr {[$table_box yMin] / double($dbu) - $macro_halo}] [expr {[$table_box yMax] / double($dbu) + $macro_halo}]]
place_edge $header_ports west {M4 M6} $core_bottom $core_top [list $table_span]
place_edge $result_ports east {M4 M6} $core_bottom $core_top
place_edge $north_ports north {M5 M7} $core_left $core_right

set placed_ports [llength [concat $header_ports $result_ports $north_ports]]
set all_ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]]
if {$placed_ports != $all_ports} {
  error "$placed_ports of $all_ports ports placed: a port belongs to no edge"
}

# REPORT
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: core %.3f x %.3f um, standard cells %.0f um2 before taps" $core_width $core_height $cell_area]

write_db $flow_dir/2_1_floorplan.odb
