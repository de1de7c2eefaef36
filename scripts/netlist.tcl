source flow/settings.tcl

set database $::env(CHECK_DB)
set output_dir $::env(NETLIST_DIR)
file mkdir $output_dir
read_db $database
set block [ord::get_db_block]

# SCAN CHAINS
# A chain runs from scan_in[k] through SI and QN of each flop to scan_out[k]. Buffers are looked through and
# inverters counted, so the expected polarity at scan_out is the flop count plus the inverters, modulo 2.
proc chain_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB\d|INV)} $master -> kind]} {
      set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      lappend found {*}[chain_loads [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list $bterm $inverted]
  }
  return $found
}

proc trace_chain {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_in\[$chain\] is missing or on no net"
  }
  set net [$port getNet]
  set inverted 0
  set order {}
  while 1 {
    set next {}
    set out {}
    foreach load [chain_loads $net $inverted] {
      lassign $load object parity
      if {[string match *dbITerm* $object] && [[$object getMTerm] getName] eq "SI"} {
        lappend next [list $object $parity]
      } elseif {[string match *dbBTerm* $object] && [$object getName] eq "scan_out\[$chain\]"} {
        lappend out $parity
      }
    }
    if {[llength $out] && ![llength $next]} {
      return [list $order [lindex $out 0]]
    }
    if {[llength $next] != 1} {
      error "chain $chain forks or stops after [llength $order] flops"
    }
    lassign [lindex $next 0] si inverted
    set flop [$si getInst]
    if {![string match SDFH* [[$flop getMaster] getName]] || [dict exists $::on_chain [$flop getName]]} {
      error "chain $chain meets [$flop getName] twice or off the scan flops"
    }
    dict set ::on_chain [$flop getName] $chain
    lappend order [$flop getName]
    set inverted [expr {!$inverted}]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $chain stops at [$flop getName], whose QN is on no net"
    }
  }
}

if {[info exists ::env(CHAINS)] && $::env(CHAINS) ne ""} {
  set on_chain {}
  set chain_order {}
  set table [open $::env(CHAINS) w]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [trace_chain $chain] order inverted
    dict set chain_order $chain $order
    puts $table "$chain [llength $order] $inverted"
    puts "chain $chain: [llength $order] flops, [expr {$inverted ? "inverted" : "upright"}] at scan_out, [lindex $order 0] to [lindex $order end]"
  }
  close $table
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  puts "chains: [dict size $on_chain] of $scan_flops scan flops"
  if {[dict size $on_chain] != $scan_flops} {
    error "[expr {$scan_flops - [dict size $on_chain]}] scan flops are on no chain, so the shift cannot reach them"
  }
}

# A bad case edits the design in this session, after the chains were traced and before the netlist is written.
# It can find the flops of chain k in order in [dict get $chain_order k].
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# NETLIST
write_verilog $output_dir/netlist.v

# CELLS WITHOUT A LIBERTY FUNCTION
# Clock gates of flavors that tb/models lacks get the same latch model under their own name, and cells
# with no signal pin (taps, fill) an empty module.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set extra [open $output_dir/extra_cells.v w]
dict for {name master} $masters {
  if {[string match ICG* $name]} {
    if {[file exists tb/models/$name.sv]} continue
    puts $extra "module $name (input CLK, input ENA, input SE, output GCLK);"
    puts $extra "  reg enable_latch;"
    puts $extra "  always @(CLK or ENA or SE)"
    puts $extra "    if (!CLK) enable_latch = ENA | SE;"
    puts $extra "  assign GCLK = CLK & enable_latch;"
    puts $extra "endmodule"
  } elseif {![llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]]} {
    puts $extra "module $name ();"
    puts $extra "endmodule"
  }
}
close $extra
puts "netlist: [dict size $masters] masters, written to $output_dir/netlist.v"
