# Clock tree, repair against it, and its insertion delay and skew

source flow/common.tcl
load_stage $build_dir/3_place.odb
clear_clock_gate_latency

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

source blocks/$block/clock.tcl
check_placement -verbose

write_db $build_dir/4_cts.odb
estimate_parasitics -placement
check_constraints 4_cts
stage_reports 4_cts

# Insertion delay and skew at each corner
# report_clock_skew counts uncertainty and the worst pair of launch and
# capture, so the register arrivals are reported as well.
set report $build_dir/reports/4_cts_clock.txt
set fd [open $report w]
close $fd
foreach corner $flow_corners {
  report_clock_latency -scenes $corner >> $report
  report_clock_skew -setup -scenes $corner >> $report
  report_clock_skew -hold -scenes $corner >> $report
}
set fd [open $build_dir/reports/4_cts.txt a]
foreach corner $flow_corners {
  puts $fd [format "clock_mean_insertion_%s_ns %.3f" $corner [mean_clock_arrival $clock_port $corner]]
}
close $fd
set fd [open $report]
puts [read $fd]
close $fd

# Port registers against the mean arrival, at each corner, in a block whose
# setup gives a limit (the partition; the top has none yet and is not
# checked here)
if {[info exists cts_port_skew_limit]} {
  set over 0
  foreach corner $flow_corners {
    incr over [check_port_register_skew $corner $cts_port_skew_limit $build_dir/reports/4_cts.txt]
  }
  if {$over > 0} {
    error "cts: $over port registers more than $cts_port_skew_limit ns from the mean clock arrival (reports/4_cts.txt)"
  }
} else {
  puts "cts: no port register check, since blocks/$block/setup.tcl sets no cts_port_skew_limit"
}
