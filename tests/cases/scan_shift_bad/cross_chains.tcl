# Chains 2 and 5 trade their tails at the 700th flop. Both keep their lengths, so only the data shows it.
set block [ord::get_db_block]
set first [$block findInst [lindex [dict get $chain_order 2] 699]]
set second [$block findInst [lindex [dict get $chain_order 5] 699]]
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "case: [$first getName] and [$second getName] trade scan inputs"
