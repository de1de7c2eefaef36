set database $::env(CHECKS_DB)
set limit 35.0                         ;# percent of the standard cells
if {$database eq "" || ![file exists $database]} {
  puts "SLVT-SHARE FAIL: no database at '$database'"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# A bad case edits the database in this session before the count.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# COUNT BY FLAVOR
# Standard cells are every instance that is not a macro and has a signal pin, so taps, fill and
# decap are left out. Tie cells and buffers count like any other cell.
set flavors {L LVT SL SLVT R RVT SRAM SRAM}
set counts {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signal_pins [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
  if {![llength $signal_pins]} continue
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix] || ![dict exists $flavors $suffix]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts [dict get $flavors $suffix]
}
if {[llength $unknown]} {
  puts "SLVT-SHARE FAIL: [llength $unknown] cells of no known flavor, first [lindex $unknown 0]"
  exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "SLVT-SHARE FAIL: no standard cells in $database"
  exit 1
}

puts "slvt-share: $database"
foreach flavor {LVT SLVT RVT SRAM} {
  set count [expr {[dict exists $counts $flavor] ? [dict get $counts $flavor] : 0}]
  puts [format "  %-5s %7d  %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
set slvt [expr {[dict exists $counts SLVT] ? [dict get $counts SLVT] : 0}]
set share [expr {100.0 * $slvt / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "SLVT-SHARE %s: %.1f%% of %d standard cells are SLVT (limit %.0f%%)" $verdict $share $total $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
