# ECO round on the routed database, on sign-off's own extraction

source flow/common.tcl

# A later round starts from the previous round's database.
set eco_source 5_2_route
if {[info exists ::env(ECO_SOURCE)]} {
  set eco_source $::env(ECO_SOURCE)
}
load_stage $build_dir/$eco_source.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set db_block [ord::get_db_block]
set parasitics_dir $::env(ECO_PARASITICS)
foreach corner $flow_corners {
  set spef $parasitics_dir/$corner_cells($corner).spef
  if {![file exists $spef]} {
    error "eco: no sign-off extraction at $spef"
  }
  read_spef -corner $corner $spef
}

# The block's own margins of this round
source blocks/$block/eco.tcl

proc eco_figures {label} {
  global build_dir
  set violations [electrical_violations $build_dir/reports/5_3_eco_rules_now.txt]
  set slew [dict get $violations slew]
  set cap [dict get $violations capacitance]
  set line [format "eco %s: setup %s ns (tns %s), hold %s ns, %d slew and %d capacitance violations" $label \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3] $slew $cap]
  puts $line
  return $line
}
set report_lines [list [eco_figures before]]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -corner slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build_dir/reports/5_3_eco_before_setup.txt

# What every cell was before the round
# (fill left out: it is taken out and put back in any case)
array set before {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Antenna diodes count as fanout in the timer but not at sign-off. On a net
# whose loads are within the limit without its diodes, the diodes are taken
# off during the repair and put back after it: left on, the repair split such
# nets with small fanout buffers whose new wires it could not see yet (one
# split cost the reset bypass 0.8 ns), and held out of the repair, their
# slews stayed over the limit.
set fanout_limit 8
set lifted_diodes {}
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
        lappend diodes $iterm
      }
    }
  }
  if {$loads > $fanout_limit && $loads - [llength $diodes] <= $fanout_limit} {
    foreach iterm $diodes {
      lappend lifted_diodes [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "eco: [llength $lifted_diodes] antenna diodes taken off nets over the fanout limit only by their diodes"

# Only new and resized cells move: every cell that the snapshot holds with
# the same master is locked while the others are legalised around it.
proc snapshot_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
proc legalise_changes {masters} {
  set locked {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# Names of the cells and nets that a round adds, past those of earlier rounds
proc unused_name {prefix} {
  set db_block [ord::get_db_block]
  set serial 0
  while {[$db_block findInst ${prefix}_$serial] ne "NULL" || [$db_block findNet ${prefix}_${serial}_net] ne "NULL"} {
    incr serial
  }
  return ${prefix}_$serial
}

# Repair on sign-off's extraction
remove_fillers
global_route -start_incremental
set masters [snapshot_masters]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
# Buffering can stop on a net whose global routes no longer reach all of its
# pins after an earlier round (RSZ-0074), so the repair then sizes only.
if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap} message]} {
  lappend report_lines "eco: setup repair stopped ($message), sizing only"
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffering
}

# Heavy loads on the paths still short of the margin
# A gate that comes in one size only (xor2_1, a22oi_1) and drives a long net
# is out of the sizing's reach, and the repair's buffering stops on such
# nets. Each such driver on a path still short of the margin gets a buffer
# beside it that takes over its loads.
set load_master [[ord::get_db] findMaster sg13g2_buf_4]
set load_buffers 0
set loaded_nets {}
set short_paths [find_timing_paths -path_delay max -group_path_count $eco_load_paths -endpoint_path_count 1 \
  -slack_max $eco_setup_margin -sort_by_slack]
foreach path_end $short_paths {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master_name [[$inst getMaster] getName]
    if {![string match *_1 $master_name] || [string match sg13g2_buf* $master_name]
        || [string match sg13g2_dlygate* $master_name] || [[$inst getMaster] isSequential]} {
      continue
    }
    set driver [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$driver getNet]
    if {$net eq "NULL" || [$net getName] in $loaded_nets} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set span 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set span [expr {max($span, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$span < $eco_load_span_um * [$db_block getDbUnitsPerMicron]} {
      continue
    }
    lappend loaded_nets [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set name [unused_name eco_load]
    set buffer [odb::dbInst_create $db_block $load_master $name]
    set stub [odb::dbNet_create $db_block ${name}_net]
    $driver disconnect
    $driver connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr load_buffers
  }
}
lappend report_lines "eco: [llength $short_paths] paths short of the setup margin, $load_buffers buffers beside one-size drivers of long nets on them"

repair_timing -hold -hold_margin $eco_hold_margin
lappend report_lines [eco_figures "after repair on the extraction"]

# A net whose slew or load the repair left over the limit on the extraction
# gets a buffer beside its driver, an SRAM's data output too. The repair
# rebuffers from its own wire model, which passed a 185 um net behind an
# xor2_1 (the only size) that read 1.065 ns at sign-off, and it only resized
# the driver of a 72 fF net on a table's output against its 64 fF limit.
set violators_report $build_dir/reports/5_3_eco_slew_violators.txt
electrical_violations $violators_report
set fd [open $violators_report]
set slew_nets [dict create]
foreach line [split [read $fd] \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    set db_net [sta::sta_to_db_net $net]
    dict set slew_nets [$db_net getName] $db_net
  }
}
close $fd
set driver_buffers 0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
dict for {name net} $slew_nets {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set name [unused_name eco_slew]
  set buffer [odb::dbInst_create $db_block $buffer_master $name]
  set stub [odb::dbNet_create $db_block ${name}_net]
  $driver disconnect
  $driver connect $stub
  [$buffer findITerm A] connect $stub
  [$buffer findITerm X] connect $net
  lassign [$driver getAvgXY] found driver_x driver_y
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  incr driver_buffers
}
lappend report_lines "eco: $driver_buffers buffers beside drivers whose nets were still over the slew limit"
set changed [legalise_changes $masters]


# Repair on the placement estimate
# The extraction has no wires for the nets that the repair made, so a hold
# buffer that drives a long net to a table pin goes unseen there (0.91 ns
# against the SRAM's 0.595 ns in one run). Every net is estimated from the
# legalised placement now, and slews and hold are repaired once more.
estimate_parasitics -placement
lappend report_lines [eco_figures "legalised, placement estimate"]
# Setup is left to the first pass: its repair here stopped the top on a
# net without global routes (GRT-0703), and on the partition it changed
# nothing.
set masters [snapshot_masters]
repair_design -slew_margin $eco_estimate_slew_margin -cap_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin
incr changed [legalise_changes $masters]
foreach lifted $lifted_diodes {
  lassign $lifted iterm name
  $iterm connect [$db_block findNet $name]
}
estimate_parasitics -placement
lappend report_lines [eco_figures "after repair on the placement estimate"]

# Wires of every net on a new, resized or moved cell go, so that the router
# connects them again.
set touched [dict create]
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
foreach name [array names before] {
  if {[$db_block findInst $name] eq "NULL"} {
    incr removed
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set line [format "eco: %d cells new or resized, %d removed, %d nets to route again" \
  $changed $removed [dict size $touched]]
puts $line
lappend report_lines $line
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt

# Fill, then detailed routing of what changed, and antennas as in routing
filler_placement $fill_cells
global_connect
check_placement -verbose
sram_metal1_keepout
detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < $eco_antenna_rounds} {
  remove_fillers
  repair_antennas $antenna_cell -iterations 1 -allow_congestion
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
write_db $build_dir/5_3_eco.odb

set report $build_dir/reports/5_3_eco.txt
set fd [open $report w]
foreach line $report_lines {
  puts $fd $line
}
puts $fd "router_violations [detailed_route_num_drvs]"
puts $fd "antenna_violations [check_antennas]"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $fd "check_power_grid $net: failed ($message)"
  } else {
    puts $fd "check_power_grid $net: connected"
  }
}
close $fd
set fd [open $report]
puts [read $fd]
close $fd
