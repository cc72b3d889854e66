# Global routing and antenna repair

source flow/common.tcl

# A trial routes its placed database, without a tree.
set route_source 4_cts
if {[info exists ::env(ROUTE_SOURCE)]} {
  set route_source $::env(ROUTE_SOURCE)
}
load_stage $build_dir/$route_source.odb

# Layer capacity
# Crowded Metal2 slows detailed routing most, so the lower layers give up more
# of their gcell capacity than the upper ones. Metal1 carries the rails and
# the cells' pins. Metal2 keeps half: with 65% held back, 111 of the 136
# overflowing gcells of the partition were vertical, in a band across the
# column below the 256x32 table.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The block's own preparation, such as diodes at hardened blocks' edges
if {[file exists blocks/$block/global_route.tcl]} {
  source blocks/$block/global_route.tcl
}

set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Overflow of one or two tracks in a few dozen gcells, at the tables' corners,
# is left to the detailed router, which cleared it in four passes. More than
# that means the placement has to change, so the flow stops.
set congestion_report $build_dir/reports/5_1_grt_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
set overflow_regions 0
if {[file exists $congestion_report]} {
  set fd [open $congestion_report]
  set overflow_regions [regexp -all {violation type:} [read $fd]]
  close $fd
}
puts "flow: $overflow_regions global routing overflow regions"
if {$overflow_regions > 100} {
  error "flow: global routing left $overflow_regions overflow regions, see $congestion_report"
}

# Repair on the routed wires, each step rerouted at once
# The routes are longer than the placement's estimate, so slews first, then
# setup with the routing margin and hold at the fast corner. Extraction after
# detailed routing read slews up to twice the estimate's, so the slew and
# capacitance limits keep a fifth in hand here.
estimate_parasitics -global_routing
if {[info exists long_net_capacitance]} {
  buffer_long_gate_nets $long_net_capacitance $long_net_buffer
  estimate_parasitics -global_routing
}
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_setup $route_setup_margin -global_routing
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/5_1_grt_congestion_timing.rpt

# Antennas, by diodes at the gates, rerouted at once
repair_antennas $antenna_cell -iterations 5 -ratio_margin 20 -allow_congestion
global_connect
check_placement -verbose

write_db $build_dir/5_1_grt.odb
estimate_parasitics -global_routing
check_constraints 5_1_grt
stage_reports 5_1_grt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner fast -format full_clock_expanded \
  -digits 3 > $build_dir/reports/5_1_grt_hold.txt
save_picture $build_dir/reports/5_1_grt.png
