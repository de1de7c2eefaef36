# Trial, not part of the flow: the nets without wires of the revision's database before its whole-block route
# (the 212 changed nets) routed by a scratch-session route (runs/flow_closure.rst, "ECO route: more forms").
# Inputs: TRIAL_DB (build/eco/flow/7_2_eco_hold.odb), TRIAL_ROUTE (the route script: flow/eco_route.tcl or
# runs/trials/eco_route_checked.tcl), TRIAL_ROUNDS, ECO_FLOW_DIR (the output folder). Writes 7_3_local.odb there
# even when the route step ends unclean, so that the layout can be judged.
source flow/kit.tcl
source flow/settings.tcl
set flow_dir $::env(ECO_FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports
read_db $::env(TRIAL_DB)
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set eco_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend eco_nets [$net getName]
}
puts "trial: [llength $eco_nets] nets without wire"
set eco_name eco_local
set eco_route_rounds $::env(TRIAL_ROUNDS)
set_thread_count 14
global_route -start_incremental
if {[catch {source $::env(TRIAL_ROUTE)} message]} { puts "trial: $message" }
write_db $flow_dir/7_3_local.odb
