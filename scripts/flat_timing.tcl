# Flat timing of baobab_tg with the netlists of its four partitions
# Run in sta with FLAT_MODE and FLAT_CORNER set, after sign-off of both levels.

set signoff_dir build/signoff
if {[info exists ::env(FLAT_SIGNOFF_DIR)]} {
  set signoff_dir $::env(FLAT_SIGNOFF_DIR)
}
set check_dir build/checks/flat_timing
source flow/kit/kit.tcl

proc fail {message} {
  puts "flat_timing: FAIL ($message)"
  exit 1
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top baobab_tg
set partition edge_channel
set report_dir $check_dir/$mode/$corner
file mkdir $report_dir

# Sign-off's netlists and its extraction at this corner
# Sign-off extracts the slow corner with maximum RC and the fast one with
# minimum RC, so each session reads that corner's SPEF of both levels.
foreach level [list $partition $top] {
  set netlist($level) $signoff_dir/$level/layout/final.v
  set spef($level) $signoff_dir/$level/parasitics/$corner_cells($corner).spef
  foreach file [list $netlist($level) $spef($level)] {
    if {![file exists $file]} {
      fail "no $file, run sign-off of $level first"
    }
  }
}

# Libraries of the corner, netlists of both levels
# The partition's own Liberty view is not read, so that its instances link
# to its netlist.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $netlist($partition)
read_verilog $netlist($top)
link_design $top

set copies [get_cells -filter "ref_name == $partition" *]
if {[llength $copies] != 4} {
  fail "[llength $copies] instances of $partition in $top, expected 4"
}

# Parasitics, the partition's once for each copy
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_parasitics $spef($top)
foreach copy $copies {
  read_parasitics $spef($partition) -path [get_full_name $copy]
}

# Every driver with a load must have all its parasitics. Unused inputs and
# unused SRAM outputs drive nothing and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no count of unannotated drivers"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || [get_pins -quiet -of_objects $net -filter "direction == input"] ne ""
      || [get_ports -quiet -of_objects $net -filter "direction == output"] ne ""} {
    lappend unannotated $name
  }
}
puts "flat_timing: $missing drivers without parasitics and $partial partly without, [llength $unannotated] of them with loads"
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}

# Constraints of the mode, on the built tree
# The timer only warns about a name that matches nothing, so any message
# while the constraints are read stops the check. The capture runs at this
# level, because with_output_to_variable would read the file inside a
# procedure and swallow its errors.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc constraints/$top/$mode.sdc} error]
set messages [sta::redirect_string_end]
if {$status} {
  fail "constraints of $mode: $error"
}
if {[regexp -line {^(Warning|Error).*$} $messages fault]} {
  fail "constraints of $mode: $fault"
}
set_propagated_clock [all_clocks]

# Worst paths and slack
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $report_dir/setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $report_dir/hold.txt
set setup [sta::format_time [sta::worst_slack_cmd max] 3]
set hold [sta::format_time [sta::worst_slack_cmd min] 3]

# Paths across the partition boundary
# Into the partitions' input registers, from their status outputs into the
# top's registers, from their edge outputs to the top's edge ports, and from
# their scan outputs into the top's chains
set into [get_pins -quiet -of_objects $copies -filter "direction == input && name != clk"]
set out_of [get_pins -quiet [lmap copy $copies {string cat [get_full_name $copy] /status_*}]]
set edges [get_pins -quiet [lmap copy $copies {string cat [get_full_name $copy] /edge_*}]]
set scan_outs [get_pins -quiet [lmap copy $copies {string cat [get_full_name $copy] /scan_out*}]]
if {[llength $into] == 0 || [llength $out_of] == 0 || [llength $edges] == 0 || [llength $scan_outs] == 0} {
  fail "no partition pins found for the boundary paths"
}
set fd [open $report_dir/slack.txt w]
puts $fd "setup_worst_slack_ns $setup"
puts $fd "hold_worst_slack_ns $hold"
foreach {label side through} [list into_partitions min $into into_partitions max $into \
    from_status min $out_of from_status max $out_of from_edges min $edges from_edges max $edges \
    from_scan min $scan_outs from_scan max $scan_outs] {
  set paths [find_timing_paths -path_delay $side -through $through -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $label path at $corner in $mode"
  }
  set path [lindex $paths 0]
  set kind [expr {$side eq "min" ? "hold" : "setup"}]
  set line [format "boundary %s %s_slack_ns %.3f (%s to %s)" $label $kind \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  puts $fd $line
  puts "flat_timing: $mode $corner $line"
}
close $fd

puts "flat_timing: $mode $corner setup $setup ns hold $hold ns"
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1000
    || abs($hold) > 1000} {
  fail "no constrained setup or hold path in $mode at $corner"
}
if {$setup < 0 || $hold < 0} {
  fail "negative slack in $mode at $corner"
}
