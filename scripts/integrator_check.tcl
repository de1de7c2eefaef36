set corner $::env(INTEGRATOR_CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(INTEGRATOR_DIR)
if {$corner ni {slow typical fast}} { error "INTEGRATOR_CORNER must be slow, typical or fast, not '$corner'" }
file mkdir $work_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS typical TT fast FF} $corner]
set design tuatara_npe
set top npe_top
set instance u_npe
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L SL R} {set _ $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set driver_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
set block_lef $views_dir/$design.lef
set liberty $views_dir/${design}_$corner.lib
set sdc $views_dir/${design}_func_$corner.sdc
set top_verilog tests/cases/integrator/npe_top.v
set budget_doc doc/integration.rst
set report $work_dir/ports_$corner.txt
set margin 20.0                        ;# um of die around the block

set_thread_count 4

# A bad case changes the inputs in this session before the checks.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# FILES
set missing {}
foreach file [list $tech_lef {*}$cell_lefs $driver_liberty $block_lef $liberty $sdc $top_verilog $budget_doc] {
  if {![file isfile $file] || [file size $file] == 0} { lappend missing $file }
}
foreach file $missing { puts "FAIL missing or empty: $file" }
if {[llength $missing]} { exit 1 }

# PORT BUDGETS OF THE INTEGRATION NOTE
# Rows of the list-table in the section "Port budgets": ports, clock, input delay, output delay, left to the block.
set channel [open $budget_doc]
set lines [split [read $channel] \n]
close $channel
set start -1
for {set index 0} {$index < [llength $lines] - 1} {incr index} {
  if {[string trim [lindex $lines $index]] eq "Port budgets" && [regexp {^-{5,}$} [lindex $lines $index+1]]} {
    set start [expr {$index + 2}]
    break
  }
}
if {$start < 0} { fail "$budget_doc has no section \"Port budgets\"" }
set rows {}
for {set index $start} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^[-=]{5,}$} [lindex $lines $index+1]] && $line ne ""} break
  if {[regexp {^   \* - ?(.*)$} $line -> cell]} {
    lappend rows [list [string trim $cell]]
  } elseif {[llength $rows] && [regexp {^     - ?(.*)$} $line -> cell]} {
    lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
  } elseif {[llength $rows] && ![regexp {^\s} $line] && $line ne ""} {
    break
  }
}
set budgets {}
foreach row [lrange $rows 1 end] {
  if {[llength $row] != 5} { fail "$budget_doc: a row of \"Port budgets\" has [llength $row] cells, not 5: $row" }
  lassign $row ports clock input output left
  set names [lmap {-> name} [regexp -all -inline {``([^`]+)``} $ports] {set name}]
  set clock [string map {` {}} $clock]
  lappend budgets [dict create label [regsub -all {``} $ports {}] names $names clock $clock \
    input [string map {, {}} $input] output [string map {, {}} $output] left [string map {, {}} $left]]
}
if {![llength $budgets]} { fail "$budget_doc: the section \"Port budgets\" has no table" }

proc budget_of {port direction} {
  regsub {\[\d+\]$} $port {} base
  foreach budget $::budgets {
    if {[dict get $budget $direction] eq ""} continue
    foreach name [dict get $budget names] {
      if {$base eq $name || ([string match *_ $name] && [string match $name* $base])} { return $budget }
    }
  }
  return ""
}

# PLAIN SDC
# The block's SDC is evaluated in an interpreter that knows only SDC commands and 'set'. Each command is kept,
# with its object queries as tokens, and mapped to the top below.
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
  set_case_analysis set_timing_derate set_driving_cell set_load set_input_delay set_output_delay
}
set queries {get_ports get_pins get_clocks get_lib_cells all_inputs all_outputs all_clocks}
set commands {}
set objects {}
proc record_command {name args} { lappend ::commands [list $name {*}$args] }
proc record_query {kind args} {
  lappend ::objects [list $kind $args]
  return "object:[expr {[llength $::objects] - 1}]"
}
set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
  if {$command ne "set"} { $reader hide $command }
}
foreach command $sdc_commands { interp alias $reader $command {} record_command $command }
foreach query $queries { interp alias $reader $query {} record_query $query }
set channel [open $sdc]
set text [read $channel]
close $channel
if {[catch {$reader eval $text} message]} { fail "$sdc is not a plain SDC: $message" }
set reference_latency {}
foreach name [interp invokehidden $reader array names reference_latency] {
  dict set reference_latency $name [$reader eval [list set reference_latency($name)]]
}
interp delete $reader

proc is_object {word} { return [regexp {^object:\d+$} $word] }
proc object_kind {word} { return [lindex $::objects [string range $word 7 end] 0] }
proc object_names {word} { return [concat {*}[lindex $::objects [string range $word 7 end] 1]] }

# The value of an option in a recorded command, or "" without the option.
proc option {words name} {
  set index [lsearch -exact $words $name]
  return [expr {$index < 0 ? "" : [lindex $words $index+1]}]
}

# The object at the top: the same ports and clocks, and no pin or library cell of the block's inside.
proc top_object {word} {
  lassign [lindex $::objects [string range $word 7 end]] kind patterns
  switch $kind {
    get_ports { return [get_ports {*}$patterns] }
    get_clocks { return [get_clocks {*}$patterns] }
    all_inputs { return [all_inputs {*}$patterns] }
    all_outputs { return [all_outputs {*}$patterns] }
    all_clocks { return [all_clocks] }
  }
  return ""
}

# LOAD
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $block_lef
read_liberty $driver_liberty
read_liberty $liberty
read_verilog $top_verilog
link_design $top

set block [ord::get_db_block]
set inst [$block findInst $instance]
if {$inst eq "NULL"} { fail "$top_verilog has no instance $instance" }
set master [$inst getMaster]
if {[$master getName] ne $design || ![$master isBlock]} { fail "$instance is a [$master getName], not the block $design" }
set lib_cell [get_lib_cells -quiet */$design]
if {![llength $lib_cell]} { fail "$liberty has no cell $design" }

# FLOORPLAN
# The die leaves a margin around the block's outline, and the block is placed at its corner.
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1 1 [expr {$die_width - 1}] [expr {$die_height - 1}]] -site asap7sc7p5t
$inst setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM
set core [$block getCoreArea]
set box [$inst getBBox]
if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
  fail "$instance does not fit in the core"
}
puts [format "integrator: %s placed at (%.2f, %.2f) um, %.2f by %.2f um, in a die of %.2f by %.2f um" $instance \
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $width $height $die_width $die_height]

# ARCS
# Every signal pin of the abstract must be on a top net and be a port of the Liberty model with an arc.
# The outputs that are always zero and the address bits that are not read (Tuatara-NPE integration, section
# "Pins") have none, nor has scan_en, which the functional model holds at 0.
set without_arcs {res_desc[17:12] res_desc[31:28] res_fwd[83:64] s_axi_awaddr[1:0] s_axi_araddr[1:0] scan_en}
set expected_without {}
foreach range $without_arcs {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $range -> name high low]} {
    for {set bit $low} {$bit <= $high} {incr bit} { lappend expected_without "$name\[$bit\]" }
  } else {
    lappend expected_without $range
  }
}
set arc_ends {}
foreach arc_set [[lindex $lib_cell 0] timing_arc_sets] {
  foreach end [list [$arc_set from] [$arc_set to]] {
    if {$end ne "NULL"} { dict set arc_ends [$end name] 1 }
  }
}
set signal_pins {}
set problems {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  lappend signal_pins $name
  set iterm [$inst findITerm $name]
  if {[$iterm getNet] eq "NULL"} { lappend problems "$instance/$name is on no net of $top" }
  if {[[lindex $lib_cell 0] find_liberty_port $name] eq "NULL"} {
    lappend problems "pin $name of the abstract is no port of $liberty"
  } elseif {![dict exists $arc_ends $name] && $name ni $expected_without} {
    lappend problems "port $name has no arc in $liberty"
  }
}
foreach problem [lrange $problems 0 19] { puts "FAIL $problem" }
if {[llength $problems]} { fail "[llength $problems] of [llength $signal_pins] pins of the abstract fail, see above" }
puts "integrator: [llength $signal_pins] signal pins, every one on a top net and in the model, [llength $expected_without] without arcs as expected"

# CONSTRAINTS AT THE TOP
# Clocks on ports, case analysis, drivers, loads and derates apply at the top as written. The block's inner
# clock (axi_clk on the AXI gate) and the reference pins of the budgets are inside the model. The chip's side
# of each budget is on an ideal virtual clock, and its delay is moved by the reference pin's latency, the hold
# one in hold and the setup one in setup, as the block's own timing takes it: a source latency would be early
# at the capturing end of a setup path. The model times axi_clk's flops on clk, so the paths between clk and
# the chip's AXI clock take as many clk cycles as the AXI clock's period has.
set clocks {}
set clock_ports {}
set port_delays {}
foreach command $commands {
  set name [lindex $command 0]
  set words [lrange $command 1 end]
  switch $name {
    current_design {}
    create_clock {
      set clock [option $words -name]
      set target [lindex $words end]
      if {[object_kind $target] ne "get_ports"} { fail "$sdc: clock $clock is not on a port" }
      set period [option $words -period]
      set waveform [option $words -waveform]
      if {$waveform eq ""} { set waveform [list 0 [expr {$period / 2.0}]] }
      dict set clocks $clock [dict create period $period waveform $waveform source "" cycles 1]
      lappend clock_ports {*}[object_names $target]
      create_clock -name $clock -period $period -waveform $waveform [top_object $target]
    }
    create_generated_clock {
      set clock [option $words -name]
      set edges [option $words -edges]
      if {[object_kind [lindex $words end]] ne "get_pins" || [llength $edges] != 3} {
        fail "$sdc: generated clock $clock is not on an inner pin by -edges"
      }
      set source [lindex [object_names [option $words -source]] 0]
      set source_period [dict get $clocks $source period]
      lassign [dict get $clocks $source waveform] rise fall
      set times [lmap edge $edges {expr {($edge % 2 ? $rise : $fall) + (($edge - 1) / 2) * $source_period}}]
      set period [expr {[lindex $times 2] - [lindex $times 0]}]
      set cycles [expr {round($period / $source_period)}]
      dict set clocks $clock [dict create period $period waveform [lrange $times 0 1] source $source cycles $cycles]
    }
    set_clock_uncertainty {
      set value [lindex $words end-1]
      set side [string range [lsearch -inline -regexp $words {^-(setup|hold)$}] 1 end]
      set target [lindex $words end]
      foreach clock [expr {[is_object $target] ? [object_names $target] : $target}] {
        dict set clocks $clock uncertainty_$side $value
        if {[dict get $clocks $clock source] eq ""} { set_clock_uncertainty -$side $value [get_clocks $clock] }
      }
    }
    set_propagated_clock {
      foreach clock [object_names [lindex $words end]] {
        if {[dict get $clocks $clock source] eq ""} { set_propagated_clock [get_clocks $clock] }
      }
    }
    set_timing_derate {
      # Derates on library cells apply to the memories inside the block, which the model already holds.
      if {![is_object [lindex $words end]]} { set_timing_derate {*}$words }
    }
    set_case_analysis - set_driving_cell - set_load - set_units {
      $name {*}[lmap word $words {expr {[is_object $word] ? [top_object $word] : $word}}]
    }
    set_input_delay - set_output_delay {
      set clock [lindex [object_names [option $words -clock]] 0]
      set side [expr {"-min" in $words ? "min" : "max"}]
      set referenced [expr {"-reference_pin" in $words}]
      foreach port [object_names [lindex $words end]] {
        dict set port_delays $port $side [list [lindex $words 0] $clock $referenced]
      }
    }
    default { fail "$sdc: $name can't be mapped to the top" }
  }
}

set chip_clocks [lsort -unique [lmap {port sides} $port_delays {lindex [dict get $sides max] 1}]]
foreach clock $chip_clocks {
  set chip chip_$clock
  set shape [dict get $clocks $clock]
  create_clock -name $chip -period [dict get $shape period] -waveform [dict get $shape waveform]
  foreach side {setup hold} {
    if {[dict exists $shape uncertainty_$side]} {
      set_clock_uncertainty -$side [dict get $shape uncertainty_$side] [get_clocks $chip]
    }
  }
  set cycles [dict get $shape cycles]
  if {$cycles > 1} {
    set source [get_clocks [dict get $shape source]]
    set_multicycle_path -setup $cycles -end -from [get_clocks $chip] -to $source
    set_multicycle_path -hold [expr {$cycles - 1}] -end -from [get_clocks $chip] -to $source
    set_multicycle_path -setup $cycles -start -from $source -to [get_clocks $chip]
    set_multicycle_path -hold [expr {$cycles - 1}] -start -from $source -to [get_clocks $chip]
  }
  if {![dict exists $reference_latency $clock]} { fail "$sdc gives no reference_latency for $clock" }
}
dict for {port sides} $port_delays {
  set input [expr {[get_property [get_ports $port] direction] eq "input"}]
  dict for {side delay} $sides {
    lassign $delay value clock referenced
    if {!$referenced} { fail "$sdc: the budget of $port has no reference pin, so it is not from the final layout" }
    set latency [lindex [dict get $reference_latency $clock] [expr {$side eq "max"}]]
    set value [expr {$input ? $value + $latency : $value - $latency}]
    [expr {$input ? "set_input_delay" : "set_output_delay"}] $value -clock [get_clocks chip_$clock] -$side -add_delay \
      [get_ports $port]
  }
}

# PORT TIMING
# Each port is held to its row of the note's table: the SDC's delay must be the row's, and the period less the
# delay and the setup uncertainty must be what the row leaves to the block.
set results {}
set problems {}
foreach port $signal_pins {
  if {$port in $clock_ports || $port in $expected_without} continue
  set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "input" : "output"}]
  set budget [budget_of $port $direction]
  if {$budget eq ""} {
    lappend problems "$port has no row in \"Port budgets\""
    continue
  }
  if {![dict exists $port_delays $port max]} {
    lappend problems "$port has no budget in $sdc"
    continue
  }
  lassign [dict get $port_delays $port max] value clock
  set row [dict get $budget label]
  if {$clock ne [dict get $budget clock] || abs($value - [dict get $budget $direction]) > 0.5} {
    lappend problems "$port: $value ps on $clock in $sdc, [dict get $budget $direction] ps on [dict get $budget clock] in the note"
  }
  set left [expr {[dict get $clocks $clock period] - $value - [dict get $clocks $clock uncertainty_setup]}]
  if {abs($left - [dict get $budget left]) > 0.5} {
    lappend problems "$port: [format %.1f $left] ps left to the block, [dict get $budget left] ps in the note"
  }
  set setup [get_property [get_ports $port] slack_max]
  set hold [get_property [get_ports $port] slack_min]
  if {![string is double -strict $setup] || abs($setup) > 1e6 || ![string is double -strict $hold] || abs($hold) > 1e6} {
    lappend problems "$port is not timed at the top"
    continue
  }
  dict lappend results $row [list $port $setup $hold]
}
foreach problem [lrange $problems 0 19] { puts "FAIL $problem" }
if {[llength $problems]} { fail "[llength $problems] ports fail their rows of \"Port budgets\", see above" }

# REPORT
set channel [open $report w]
puts $channel "PORT BUDGETS $corner"
puts $channel [format "%-58s %-8s %6s %7s %6s %9s %9s  %s" ports clock input output left setup hold "worst port"]
set missed 0
foreach budget $budgets {
  set row [dict get $budget label]
  if {![dict exists $results $row]} {
    close $channel
    fail "no port of the row \"$row\" was timed"
  }
  set ports [dict get $results $row]
  set worst_setup [lindex [lsort -real -index 1 $ports] 0]
  set worst_hold [lindex [lsort -real -index 2 $ports] 0]
  if {[lindex $worst_setup 1] < 0 || [lindex $worst_hold 2] < 0} { incr missed }
  puts $channel [format "%-58s %-8s %6s %7s %6s %9.1f %9.1f  %s" [string range $row 0 57] [dict get $budget clock] \
    [dict get $budget input] [dict get $budget output] [dict get $budget left] [lindex $worst_setup 1] \
    [lindex $worst_hold 2] "[lindex $worst_setup 0] / [lindex $worst_hold 0]"]
}
close $channel

# The section must be complete in the file that is handed on, with a line for every row of the note.
set channel [open $report]
set written [split [string trim [read $channel]] \n]
close $channel
if {[lindex $written 0] ne "PORT BUDGETS $corner" || [llength $written] != [llength $budgets] + 2} {
  fail "$report has no complete section PORT BUDGETS"
}
puts [join $written \n]
puts "INTEGRATOR PASS $corner: the views load, the block is placed, every pin has its arcs and its budget,\
  [expr {[llength $budgets] - $missed}] of [llength $budgets] budgets met"
