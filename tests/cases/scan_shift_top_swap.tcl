# Bad input for the scan shift check of the top: the flops at positions 100
# and 101 of chain 17 trade names in the database, so the netlist no longer
# holds them in the reported order while every chain keeps its length.
set first [lindex [dict get $chains 17] 100]
set second [lindex [dict get $chains 17] 101]
set first_inst [dict get $netlist_flops $first]
set second_inst [dict get $netlist_flops $second]
set first_name [$first_inst getName]
set second_name [$second_inst getName]
$first_inst rename swap_temporary
$second_inst rename $first_name
$first_inst rename $second_name
puts "scan_shift: $first and $second swapped in the database"
