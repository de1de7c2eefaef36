# Trial, not part of the flow: removes the wires of the nets at the markers that a trial round left (its log lines
# "the router's check: ..." and the scratch session's report), so that runs/trials/local_route.tcl routes them again,
# held nets included, as form 9 did by hand (runs/flow_closure.rst). Inputs: SEED_DB, SEED_LOG, SEED_DRC, SEED_OUT.
read_db $::env(SEED_DB)
set block [ord::get_db_block]
set names {}
set channel [open $::env(SEED_LOG)]
while {[gets $channel line] >= 0} {
  if {![string match "*the router's check:*" $line]} continue
  foreach {match name} [regexp -all -inline {net:([^\s{}]+)} $line] { lappend names $name }
}
close $channel
set channel [open $::env(SEED_DRC)]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] { lappend names $name }
close $channel
set removed 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "seed: $name is no net" }
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "seed: wires of $removed nets removed"
write_db $::env(SEED_OUT)
