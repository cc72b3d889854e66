# Bad input for the scan shift check of the top: the partition's report moves
# the last flop of its chain 1 to the end of its chain 2, so chains 1, 2, 5, 6,
# 9, 10, 13 and 14 of the top have a wrong length while every flop of the
# partition is still listed once.
set partition_chain_table [dict get $partitions edge_channel chains]
set moved [lindex [dict get $partition_chain_table 1] end]
dict set partition_chain_table 1 [lrange [dict get $partition_chain_table 1] 0 end-1]
dict lappend partition_chain_table 2 $moved
dict set partitions edge_channel chains $partition_chain_table
puts "scan_shift: $moved moved from chain 1 to chain 2 in the partition's report"
