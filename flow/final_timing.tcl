# Timing of a routed database in one mode, as sign-off times it

source flow/common.tcl
set mode $::env(MODE)
set parasitics_dir $::env(FINAL_PARASITICS)
set stage 6_final
if {[info exists ::env(TIMING_STAGE)]} {
  set stage $::env(TIMING_STAGE)
}

# Sign-off's modes, corners and extraction
# The implementation constraints leave the scan controls free, so their
# figure mixes the modes. Here each mode reads its own constraints, every
# corner gets sign-off's extraction for it, and the tree is built.
set flow_corners $corners
read_db $build_dir/$stage.odb
read_libraries
set ::clock_tree_built 1
tee -variable messages [list read_sdc constraints/$block/$mode.sdc]
set faults [regexp -all -line -inline {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
if {[llength $faults] > 0} {
  error "final: [llength $faults] timer warnings while reading the $mode constraints, first: [lindex $faults 0]"
}
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  set spef $parasitics_dir/$corner_cells($corner).spef
  if {![file exists $spef]} {
    error "final: no sign-off extraction at $spef"
  }
  read_spef -corner $corner $spef
}

stage_reports ${stage}_$mode
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 3 > $build_dir/reports/${stage}_${mode}_hold.txt
set report $build_dir/reports/${stage}_${mode}_clock.txt
set fd [open $report w]
close $fd
foreach corner $flow_corners {
  report_clock_latency -scenes $corner >> $report
}

# Port registers against the mean arrival at each corner in function, on
# sign-off's extraction, beside sign-off's limit of 0.5 ns, in a block that
# the clock stage checks (reported, not a stop: sign-off judges it)
if {$mode eq "func" && [info exists cts_port_skew_limit]} {
  foreach corner $flow_corners {
    check_port_register_skew $corner 0.5 $build_dir/reports/${stage}_${mode}.txt
  }
}
