# The scan input of the 500th flop of chain 6 is left open, so the chain carries X from there on.
set flop [[ord::get_db_block] findInst [lindex [dict get $chain_order 6] 499]]
[$flop findITerm SI] disconnect
puts "case: [$flop getName] has its scan input open"
