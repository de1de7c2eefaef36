# Every macro clock pin is moved onto the leaf net of the latest clk register, as if the macros hung at
# the ends of the register tree instead of ahead of it.
set axi_cells [all_registers -clock axi_clk -cells]
set latest ""
foreach pin [all_registers -clock_pins] {
  if {[string match fake* [get_property [$pin instance] ref_name]] || [$pin instance] in $axi_cells} continue
  set time [latency $pin]
  if {$time ne "" && ($latest eq "" || $time > [lindex $latest 0])} { set latest [list $time $pin] }
}
set leaf_net [[sta::sta_to_db_pin [lindex $latest 1]] getNet]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"] {
  if {![get_property $pin is_clock]} continue
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $leaf_net
}
estimate_parasitics -placement
puts "case: macro clock pins moved onto [$leaf_net getName], [format %.1f [lindex $latest 0]] ps"
