# Fill, then detailed routing

source flow/common.tcl
load_stage $build_dir/5_1_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Fill goes in before detailed routing, so that the router checks its wires
# against the fill's metal.
filler_placement $fill_cells
global_connect
check_placement -verbose
sram_metal1_keepout

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas on the real wires
# Global routing's repair sees only the guides, and the first routed run still
# had 14 violations. Each round takes the fill out to make room for the
# diodes, puts it back and routes again.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  remove_fillers
  repair_antennas $antenna_cell -iterations 1 -allow_congestion
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
write_db $build_dir/5_2_route.odb

# Router, antennas, grid and macro supply
set report $build_dir/reports/5_2_route.txt
set fd [open $report w]
puts $fd "router_violations [detailed_route_num_drvs]"
puts $fd "antenna_violations [check_antennas]"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $fd "check_power_grid $net: failed ($message)"
  } else {
    puts $fd "check_power_grid $net: connected"
  }
}
puts $fd "macro_supply_shapes_without_via [report_macro_supply $build_dir/reports/5_2_route_macro_supply.txt]"
close $fd
set fd [open $report]
puts [read $fd]
close $fd
