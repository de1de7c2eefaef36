set database $::env(CTS_DB)
set corner $::env(CORNER)
set ahead_limit 45.0                   ;# ps that macro clock pins must be ahead of the register leaves, fast corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set memory_masters {fakeregfile_64x64 fakeram7_2048x39 fakeram_256x64 fakeram7_256x256}

proc fail {message} {
  puts "CLOCK-REPORT FAIL ($::corner): $message"
  exit 1
}

if {![dict exists {slow SS fast FF} $corner]} {
  fail "no corner $corner, only slow or fast"
}
set tag [dict get {slow SS fast FF} $corner]
read_db $database

# TIMING VIEWS
# One corner a session, so generated clocks take their latency from this corner alone.
suppress_message STA 1212
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
foreach master $memory_masters {
  read_liberty $lib_dir/$master.lib
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}


# LATENCIES
# The latency of a pin is the rising clock's arrival midway between its early and late values, in ps.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} { return "" }
    lappend times [$path arrival]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 * 1e12}]
}

# A bad case changes the design or its timing in this session before anything is measured.
sta::worst_slack_cmd max
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
  sta::worst_slack_cmd max
}

set macro_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macro_cells {*}[get_cells -quiet -filter "ref_name == [$master getName]" *] }
  }
}
set macro_names {}
foreach cell $macro_cells {
  dict set macro_names [get_full_name $cell] 1
}
set axi_registers {}
foreach cell [all_registers -clock axi_clk -cells] {
  dict set axi_registers [get_full_name $cell] 1
}

set leaves {clk {} axi_clk {}}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $macro_names $name]} continue
  set time [latency $pin]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set leaves [expr {[dict exists $axi_registers $name] ? "axi_clk" : "clk"}] $name $time
}
# A register file has a read and a write clock, and all_registers names only one of them.
set macro_pins {}
foreach pin [get_pins -of_objects $macro_cells -filter "direction == input"] {
  if {![get_property $pin is_clock]} continue
  set time [latency $pin]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set macro_pins [get_full_name $pin] $time
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins have no clock arrival, first [lindex $unclocked 0]"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts "clock-report: $database, $corner corner ($tag), parasitics $parasitics"

# INSERTION DELAY AND SKEW
puts [format "  %-8s %6s %8s %8s %8s %8s" clock leaves "min ps" "mean ps" "max ps" "skew ps"]
set means {}
dict for {clock registers} $leaves {
  set times [dict values $registers]
  if {![llength $times]} { fail "no register leaves on $clock" }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  dict set means $clock [mean $times]
  puts [format "  %-8s %6d %8.1f %8.1f %8.1f %8.1f" $clock [llength $times] $low [dict get $means $clock] $high \
    [expr {$high - $low}]]
}

# PORT REGISTERS
# Registers that an input port reaches, or that reach an output port, scan ports and clocks aside.
set scan_ports [get_ports {scan_en scan_in[*] scan_out[*]}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $scan_ports} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if {$port ni $scan_ports} { lappend outputs $port }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [$pin instance]] 1
}
puts [format "  %-8s %6s %8s %8s %17s" clock ports "min ps" "max ps" "from mean ps"]
dict for {clock registers} $leaves {
  set times {}
  dict for {name time} $registers {
    if {[dict exists $port_registers $name]} { lappend times $time }
  }
  if {![llength $times]} { fail "no port registers on $clock" }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set clock_mean [dict get $means $clock]
  puts [format "  %-8s %6d %8.1f %8.1f %8.1f to %+6.1f" $clock [llength $times] $low $high \
    [expr {$low - $clock_mean}] [expr {$high - $clock_mean}]]
}

# MACRO CLOCK PINS
# How far each macro clock pin is ahead of the mean clk register leaf, and also of the earliest one.
if {![dict size $macro_pins]} { fail "no macro clock pins" }
set earliest [tcl::mathfunc::min {*}[dict values [dict get $leaves clk]]]
set clk_mean [dict get $means clk]
puts [format "  %-36s %8s %10s %17s" "macro clock pin" "ps" "ahead ps" "ahead of min ps"]
set least ""
foreach pin [lsort -dictionary [dict keys $macro_pins]] {
  set time [dict get $macro_pins $pin]
  set ahead [expr {$clk_mean - $time}]
  puts [format "  %-36s %8.1f %10.1f %17.1f" $pin $time $ahead [expr {$earliest - $time}]]
  if {$least eq "" || $ahead < [lindex $least 0]} { set least [list $ahead $pin] }
}

# HOLD AT THE MACRO INPUTS
# Where a macro is not clocked ahead, hold at its inputs rests on hold buffers: the worst hold slack over each
# macro's data and control inputs at this corner, in ps.
puts [format "  %-36s %10s  %s" "macro" "hold ps" "worst input"]
foreach cell [lsort -dictionary -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_cells] {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e6} continue
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $pin]] }
  }
  if {$worst eq ""} { fail "no timed input on the macro [get_full_name $cell]" }
  puts [format "  %-36s %10.1f  %s" [get_full_name $cell] {*}$worst]
}

# VERDICT
lassign $least ahead pin
if {$corner eq "fast"} {
  if {$ahead < $ahead_limit} {
    fail [format "%s is ahead of the clk leaves by %.1f ps, less than %.0f ps" $pin $ahead $ahead_limit]
  }
  puts [format "CLOCK-REPORT PASS (fast): every macro clock pin is ahead of the clk leaves by %.0f ps or more, least %.1f ps at %s" \
    $ahead_limit $ahead $pin]
} else {
  puts [format "CLOCK-REPORT PASS (%s): reported, least macro advance %.1f ps at %s, held to %.0f ps at the fast corner only" \
    $corner $ahead $pin $ahead_limit]
}
