# scan_in[7] joined to the third flop of its chain, which leaves two flops off the chains and chain 7 short.
set block [ord::get_db_block]
proc chain_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [chain_flop [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  error "no flop on [$net getName]"
}
set input [[$block findBTerm "scan_in\[7\]"] getNet]
set first [chain_flop $input]
set second [chain_flop [[$first findITerm QN] getNet]]
set third [chain_flop [[$second findITerm QN] getNet]]
[$first findITerm SI] disconnect
[$third findITerm SI] disconnect
[$third findITerm SI] connect $input
