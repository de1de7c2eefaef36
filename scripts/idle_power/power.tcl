set database $::env(POWER_DB)
set spef $::env(POWER_SPEF)
set dump_dir $::env(POWER_DUMPS)
set windows $::env(POWER_WINDOWS)      ;# busy window first, idle window second
set limit 15.0                         ;# idle over busy standard-cell power, percent
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set memory_masters {fakeregfile_64x64 fakeram7_2048x39 fakeram_256x64 fakeram7_256x256}

proc fail {message} {
  puts "IDLE-POWER FAIL: $message"
  exit 1
}

read_db $database

# TIMING VIEWS
# Power is taken at the typical corner. The ratio hardly moves with the corner, since both windows share it.
suppress_message STA 1212
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
foreach master $memory_masters {
  read_liberty $lib_dir/$master.lib
}

# CONSTRAINTS AND PARASITICS
# The clocks are propagated once a tree is built, which shows as no clock net with more than 100 flops.
# Before that they stay ideal, because the unbuffered clock nets would give slews that no tree has.
set flops_on_net {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} continue
  dict incr flops_on_net [[$clock getNet] getName]
}
set tree_built [expr {[tcl::mathfunc::max 0 {*}[dict values $flops_on_net]] <= 100}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set clocks [expr {$tree_built ? "propagated clocks" : "ideal clocks, no tree"}]

# MACROS
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macros {*}[get_cells -quiet -filter "ref_name == [$master getName]" *] }
  }
}
if {![llength $macros]} { fail "no macros found in $database" }

proc read_report {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Internal, switching, leakage and total power in W from the Total row of report_power.
proc design_power {file} {
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} [read_report $file] -> internal switching leakage total]} {
    fail "no Total row in $file"
  }
  return [list $internal $switching $leakage $total]
}

# The same four sums over the rows of report_power -instances, one row a macro.
proc macro_power {file count} {
  set sums {0.0 0.0 0.0 0.0}
  set rows 0
  foreach line [split [read_report $file] "\n"] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s*$} $line -> internal switching leakage total]} continue
    if {![string is double -strict $total]} continue
    set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
    incr rows
  }
  if {$rows != $count} { fail "$rows of $count macro rows read from $file" }
  return $sums
}

# WINDOWS
# Standard-cell power is the design's less the macros', so the clock tree and the macros' clock gates count.
set results {}
foreach window $windows {
  set dump $dump_dir/$window.saif
  if {![file exists $dump]} { fail "no activity dump $dump" }
  read_saif -scope idle_power_top/bench/dut $dump
  report_activity_annotation > $dump_dir/$window.annotation.txt
  if {![regexp -line {^saif\s+(\d+)} [read_report $dump_dir/$window.annotation.txt] -> annotated] ||
      ![regexp -line {^unannotated\s+(\d+)} [read_report $dump_dir/$window.annotation.txt] -> unannotated]} {
    fail "no annotation counts in $dump_dir/$window.annotation.txt"
  }
  # Pins that the dump misses would take default activities, which make the ratio meaningless.
  if {$unannotated > 0.05 * ($annotated + $unannotated)} {
    fail "$unannotated of [expr {$annotated + $unannotated}] pins have no activity from $dump"
  }
  report_power -digits 6 > $dump_dir/$window.power.txt
  report_power -instances $macros -digits 6 > $dump_dir/$window.macros.txt
  set design [design_power $dump_dir/$window.power.txt]
  set memory [macro_power $dump_dir/$window.macros.txt [llength $macros]]
  dict set results $window [list {*}[lmap all $design part $memory {expr {($all - $part) * 1e3}}] [expr {[lindex $memory 3] * 1e3}]]
}

puts "idle-power: $database, typical corner, $clocks, parasitics $parasitics"
puts [format "  %-10s %10s %10s %10s %10s %10s" window "cells mW" "internal" "switching" "leakage" "macros mW"]
dict for {window values} $results {
  lassign $values internal switching leakage cells memory
  puts [format "  %-10s %10.3f %10.3f %10.3f %10.3f %10.3f" $window $cells $internal $switching $leakage $memory]
}

# VERDICT
lassign $windows busy idle
set busy_power [lindex [dict get $results $busy] 3]
set idle_power [lindex [dict get $results $idle] 3]
if {$busy_power <= 0} { fail "no standard-cell power in the $busy window" }
set ratio [expr {100.0 * $idle_power / $busy_power}]
set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
puts [format "IDLE-POWER %s: idle %.3f mW (%s window) is %.1f%% of workload %.3f mW (%s window), limit %.0f%%%s" \
  $verdict $idle_power $idle $ratio $busy_power $busy $limit [expr {$spef eq "" ? ", an estimate from placement parasitics" : ""}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
