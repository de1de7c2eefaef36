# Trial, not part of the flow: the detailed router in the database itself on the revision's database before its
# whole-block route, with only the changed nets unrouted (runs/flow_closure.rst, "ECO route: more forms", form 4).
# Inputs: TRIAL_DB (build/eco/flow/7_2_eco_hold.odb), TRIAL_OUT (a folder), TRIAL_EXTRA (a file of net names whose
# wires are removed as well, one a line; the run that went past DRT-1231 named net11478), ECO_FLOW_DIR (for the
# flop library copies of flow/kit.tcl). Run from the repository: openroad -no_init -exit runs/trials/incr_route.tcl
source flow/kit.tcl
source flow/settings.tcl
set_thread_count 14
read_db $::env(TRIAL_DB)
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
if {[info exists ::env(TRIAL_EXTRA)]} {
  set channel [open $::env(TRIAL_EXTRA)]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "trial: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; puts "trial: wire of $name removed" }
  }
  close $channel
}
detailed_route -output_drc $::env(TRIAL_OUT)/drc.rpt -verbose 1 -droute_end_iter 12
write_db $::env(TRIAL_OUT)/7_3_incr.odb
