set step $::env(VIEW_STEP)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set parasitics [expr {[info exists ::env(VIEW_PARASITICS)] ? $::env(VIEW_PARASITICS) : "spef"}]
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
if {$step ni {sdc model check def}} { error "VIEW_STEP must be sdc, model, check or def, not '$step'" }
if {$corner ni {slow typical fast}} { error "VIEW_CORNER must be slow, typical or fast, not '$corner'" }
if {$mode ni {func shift}} { error "VIEW_MODE must be func or shift, not '$mode'" }
if {$parasitics ni {extract spef placement}} { error "VIEW_PARASITICS must be extract, spef or placement, not '$parasitics'" }

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set memory_masters {fakeregfile_64x64 fakeram7_2048x39 fakeram_256x64 fakeram7_256x256}
set design tuatara_npe
set reports $views_dir/reports
set plain_sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$views_dir/${design}_${mode}_$corner.sdc"}]
file mkdir $views_dir $reports

set_thread_count 4

# PLAIN SDC
# The hand-off SDC is evaluated in an interpreter that knows only SDC commands and 'set', so a source line, a
# procedure of the sign-off installation or an expr stops it.
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_case_analysis set_timing_derate
  set_driving_cell set_input_transition set_load set_input_delay set_output_delay set_false_path
  set_multicycle_path set_max_delay set_min_delay set_disable_timing set_max_transition set_max_capacitance
  set_max_fanout group_path get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}

proc plain_sdc_command {args} {}

proc plain_sdc_problems {file} {
  if {![file readable $file]} { return [list "$file can't be read"] }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set problems {}
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*source\M} $line]} { lappend problems "line $number sources a file: [string trim $line]" }
  }
  set checker [interp create -safe]
  foreach command [$checker eval {info commands}] {
    if {$command ne "set"} { $checker hide $command }
  }
  foreach command $::sdc_commands {
    interp alias $checker $command {} plain_sdc_command
  }
  if {[catch {$checker eval $text} message]} { lappend problems "not a plain SDC: $message" }
  interp delete $checker
  return $problems
}

if {$step eq "check"} {
  set problems [plain_sdc_problems $plain_sdc]
  foreach problem $problems { puts "FAIL $plain_sdc: $problem" }
  if {[llength $problems]} { exit 1 }
  puts "views: $plain_sdc has only SDC commands and plain values"
}

# TECHNOLOGY AND CELLS
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $memory_masters {
  read_lef $lef_dir/$master.lef
}

# The stream needs a DEF. The final stage writes one, and a copy of the final database is given one here.
if {$step eq "def"} {
  read_db $flow_dir/6_final.odb
  write_def $flow_dir/6_final.def
  exit
}

# TIMING VIEW
# Only this corner's libraries are read. With several corners loaded, write_timing_model takes the slow delays
# for the fast model, and a generated clock's latency mixes the corners, which moves at_mean_arrival's choice.
# The flop libraries are read as the flow reads them (flow/kit.tcl, kit_seq_copy): the clock gates' arcs
# without the enable condition "(ENA) + (!ENA * SE)", under which OpenSTA passes no clock edge through a
# gate whose enable is held, so that the registers behind the gates keep their arcs in the model. The same
# edit is made here because this script serves the typical corner too, which flow/kit.tcl does not read.
# The RVT libraries are read whole, because the layout's last passes may swap a cell to RVT.
proc views_seq_copy {path} {
  set folder $::env(FLOW_DIR)/lib
  file mkdir $folder
  set copy $folder/[file rootname [file tail $path]]_gate_arcs.lib
  set channel [open $path]
  set text [read $channel]
  close $channel
  set count [regsub -all {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count != 10} { error "views: $count clock gate arcs with the enable condition in $path, 10 expected" }
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}
suppress_message STA 1212
set tag [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach vt {LVT SLVT RVT} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner [views_seq_copy $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
}
foreach master $memory_masters {
  read_liberty -corner $corner $lib_dir/$master.lib
}

read_db $flow_dir/6_final.odb

# PARASITICS
# The platform's RCX rules hold one process corner, so the SPEF files of all three corners carry the same RC.
# The first session of a corner extracts, and the later ones read its SPEF.
set spef $views_dir/${design}_$corner.spef
switch $parasitics {
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    if {[catch {exec grep -c {^\*D_NET} $spef} nets] || $nets == 0} {
      error "extraction wrote no nets to $spef, so the database has no routing"
    }
    puts "views: $nets nets in $spef"
    read_spef -corner $corner $spef
    report_parasitic_annotation
  }
  spef {
    read_spef -corner $corner $spef
  }
  placement {
    # Placement estimates serve a database without routing and write no SPEF.
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    file delete $spef
    puts "views: placement parasitics, no SPEF written"
  }
}

# Every name in an SDC must match something, as in the flow's own read_constraints. at_mean_arrival measures
# the clock tree as the file is read, so the parasitics come first.
set ::clock_tree_built 1
proc read_strict {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} { error "$file: $message" }
  set missing [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\.$} $log]
  if {[llength $missing]} { error "$file: [llength $missing] names match nothing" }
}

# Worst setup and hold slack in ps, over every path and over the port paths alone.
proc worst_slacks {} {
  set slacks {}
  foreach {name paths} [list all {} inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
    foreach {check side} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths {*}$paths -path_delay $side -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      dict set slacks ${check}_$name [expr {$worst eq "" ? "none" : $worst}]
    }
  }
  return $slacks
}

proc slack_text {slack} {
  if {[string is double -strict $slack]} { return [format %.3f $slack] }
  return $slack
}

proc write_slacks {file slacks} {
  set channel [open $file w]
  dict for {name slack} $slacks { puts $channel [format "%s %s" $name [slack_text $slack]] }
  close $channel
}

# CONSTRAINTS AS SIGNED OFF
# at_mean_arrival chooses the reference pin at this corner alone, as sign-off does, so every corner has an SDC
# of its own. write_sdc leaves out the units, and they are added. The latency of each reference pin is added as
# well, because a chip that times the block by its Liberty model can't see the pin.
if {$step eq "sdc"} {
  read_strict constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set slacks [worst_slacks]
  dict for {name slack} $slacks { puts "views: $mode $corner original $name [slack_text $slack]" }
  write_slacks $reports/${mode}_${corner}_original.txt $slacks

  set written $plain_sdc.written
  write_sdc -no_timestamp $written
  set channel [open $written]
  set text [read $channel]
  close $channel
  file delete $written

  set references {}
  foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict lappend references $clock $pin
  }
  set chip_side "\n# CHIP SIDE\n"
  append chip_side "# Latency (ps) at this corner, in hold and in setup, of the pin that the clock's port budgets refer to.\n"
  dict for {clock pins} $references {
    set pins [lsort -unique $pins]
    if {[llength $pins] > 1} { error "$clock has port budgets on [llength $pins] reference pins" }
    set pin [get_pins $pins]
    append chip_side [format "set reference_latency(%s) {%.3f %.3f}\n" $clock \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }

  set channel [open constraints/$mode.sdc]
  set units [lindex [regexp -inline -line {^set_units .*$} [read $channel]] 0]
  close $channel
  set text [regsub -line {^current_design .*$} $text "&\n$units"]
  set channel [open $plain_sdc.tmp w]
  puts -nonewline $channel $text$chip_side
  close $channel
  file rename -force $plain_sdc.tmp $plain_sdc
  puts "views: [dict size $references] reference pins, $plain_sdc"
}

# PLAIN SDC READ BACK
# A fresh session reads the written SDC and must find exactly the worst slacks of the constraints it came from.
if {$step eq "check"} {
  read_strict $plain_sdc
  set slacks [worst_slacks]
  set original $reports/${mode}_${corner}_original.txt
  if {![file readable $original]} {
    puts "FAIL no slacks of the original constraints in $original"
    exit 1
  }
  set channel [open $original]
  set expected [dict create {*}[read $channel]]
  close $channel
  set failed 0
  set table [format "%-14s %10s %10s\n" slack original plain]
  dict for {name slack} $expected {
    set found [slack_text [expr {[dict exists $slacks $name] ? [dict get $slacks $name] : "missing"}]]
    set slack [slack_text $slack]
    append table [format "%-14s %10s %10s\n" $name $slack $found]
    if {$found ne $slack} {
      puts "FAIL $mode $corner $name: $slack ps with the original constraints, $found ps with $plain_sdc"
      incr failed
    }
  }
  puts -nonewline $table
  if {$failed} { exit 1 }
  set channel [open $reports/[file rootname [file tail $plain_sdc]].check w]
  puts -nonewline $channel $table
  close $channel
  puts "views: $mode $corner plain SDC gives the same worst slacks"
}

# TIMING MODEL
# The model is made from the plain functional SDC without port delays and driving cells. A driving cell would be
# built into every arc and counted again by the chip's own driver. axi_clk is created on the AXI gate's output
# inside the block, and write_timing_model drops the arcs of a clock that has no port, so the model is made
# without it: its flops are then clocked by clk through the gate, with the same latency.
if {$step eq "model"} {
  set source_sdc $views_dir/${design}_func_$corner.sdc
  set channel [open $source_sdc]
  set text [read $channel]
  close $channel
  set inner_clocks [regexp -all -inline -line {^create_generated_clock -name (\S+) .*\[get_pins } $text]
  set inner_clocks [lmap {-> name} $inner_clocks {set name}]
  set model_sdc $reports/func_model_$corner.sdc
  set channel [open $model_sdc w]
  set dropped 0
  foreach line [split $text \n] {
    set words [regexp -all -inline {[^\s{}\[\]]+} $line]
    set unused [expr {[lindex $words 0] in {set_driving_cell set_input_delay set_output_delay set}}]
    foreach clock $inner_clocks {
      if {$clock in $words} { set unused 1 }
    }
    if {$unused} {
      incr dropped
      continue
    }
    puts $channel $line
  }
  close $channel
  puts "views: $dropped lines of $source_sdc left out of $model_sdc, inner clocks: $inner_clocks"
  read_strict $model_sdc

  # ABSTRACT AND NETLIST
  # Neither depends on the corner, so they are written with the slow view only.
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog $views_dir/$design.v
  }

  # Written last, so that the make target finds a model only after a complete session.
  write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
}
