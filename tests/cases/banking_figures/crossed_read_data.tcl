# Routed slice with two read data bits crossed

# Swap the nets on the low bank's first two read data pins, so that bit 0 of
# the bank reaches read_code[1]
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set bank [$block findInst u_store.u_bank_low]
set first [$bank findITerm {rd_out[0]}]
set second [$bank findITerm {rd_out[1]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "crossed_read_data: rd_out\[0\] on [$second_net getName], rd_out\[1\] on [$first_net getName]"
write_db $::env(CASE_DB)
