# Clock arrival of the port registers against the mean, on a database after
# the clock tree, with placement parasitics: the clock stage's own check run
# on its own.
# Run: openroad -exit -no_splash scripts/port_skew.tcl with BLOCK, DB and
# REPORT set; LIMIT (ns) replaces the block's cts_port_skew_limit.

source flow/common.tcl
foreach name {DB REPORT} {
  if {![info exists ::env($name)]} {
    puts "port_skew: FAIL (environment variable $name is not set)"
    exit 1
  }
}
if {![file exists $::env(DB)]} {
  puts "port_skew: FAIL (no file $::env(DB))"
  exit 1
}
set limit $cts_port_skew_limit
if {[info exists ::env(LIMIT)]} {
  set limit $::env(LIMIT)
}
load_stage $::env(DB)
if {![info exists ::clock_tree_built]} {
  puts "port_skew: FAIL ($::env(DB) is not a database after the clock tree)"
  exit 1
}
estimate_parasitics -placement
set fd [open $::env(REPORT) w]
close $fd
set over 0
foreach corner $flow_corners {
  incr over [check_port_register_skew $corner $limit $::env(REPORT)]
}
set fd [open $::env(REPORT)]
puts [read $fd]
close $fd
if {$over > 0} {
  puts "port_skew: FAIL ($over port registers more than $limit ns from the mean)"
  exit 1
}
puts "port_skew: pass"
