# Stage-by-stage comparison of worst paths, global-route estimate against
# extraction, on a routed database: a diagnostic for the RC correlation
# record, not a check.
# Run: openroad -exit -no_splash scripts/rc_paths.tcl with BLOCK, DB (the
# database that scripts/rc_correlation.tcl read), SPEF (the extraction that it
# wrote, extracted.spef in its BUILD_DIR), ENDS (endpoint pins) and OUT (a
# folder). Each endpoint's worst path on the estimate is written to
# OUT/est_NAME.txt, and the same path, through the same pins, on the
# extraction to OUT/ext_NAME.txt; scripts/rc_paths.py lines them up.

foreach name {BLOCK DB SPEF ENDS OUT} {
  if {![info exists ::env($name)]} {
    puts "rc_paths: environment variable $name is not set"
    exit 1
  }
}
foreach file [list $::env(DB) $::env(SPEF)] {
  if {![file exists $file]} {
    puts "rc_paths: no file $file"
    exit 1
  }
}
source flow/design.tcl
read_db $::env(DB)
foreach lib [corner_libs slow] { read_liberty $lib }
set ::clock_tree_built 1
read_sdc constraints/$block/func.sdc
source flow/kit/rc.tcl
set_propagated_clock [all_clocks]
set ends $::env(ENDS)
estimate_parasitics -global_routing
set through [dict create]
foreach e $ends {
  set f $::env(OUT)/est_[string map {/ _ [ _ ] _} $e].txt
  report_checks -to $e -fields {net cap slew} -digits 4 -format full > $f
  set fd [open $f]; set text [read $fd]; close $fd
  set pins {}
  foreach {all pin} [regexp -all -inline -line {^\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\^v]\s+(\S+)} $text] { lappend pins $pin }
  dict set through $e $pins
}
read_spef $::env(SPEF)
foreach e $ends {
  set pins [dict get $through $e]
  set args [list -from [lindex $pins 0]]
  foreach p [lrange $pins 1 end] { lappend args -through $p }
  report_checks {*}$args -to $e -fields {net cap slew} -digits 4 -format full > $::env(OUT)/ext_[string map {/ _ [ _ ] _} $e].txt
}
