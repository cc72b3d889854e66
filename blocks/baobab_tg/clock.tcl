# baobab_tg clock tree

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set clock_net [[$db_block findBTerm $clock_port] getNet]

# Partitions' insertion delay
# Each partition's view gives the mean arrival at its registers, counted from
# its clk pin. The tree builder reads the Liberty's latest register instead,
# so the mean is what the balance below is judged against.
foreach name $hardened_blocks {
  foreach corner $flow_corners {
    set path [block_views $name]/${name}_${corner}_clock.txt
    if {![file exists $path]} {
      error "clock: no insertion delay of $name at $corner ($path), write the views from a database with a tree"
    }
    set fd [open $path]
    if {![regexp -line {^clock_mean_insertion_ns\s+(\S+)} [read $fd] -> value]} {
      error "clock: no clock_mean_insertion_ns in $path"
    }
    close $fd
    set block_insertion($name,$corner) $value
  }
}

# Macros off the tree
# The tree builder puts the macros and the clock gates on one tree beside
# the registers and balances the two, so the gated registers would follow
# the partitions' insertion delay only coarsely and the SRAMs would be
# clocked with the partitions. The partitions' and SRAMs' clock pins leave
# clk here, and each kind gets a branch of its own once the tree is built.
set partition_clock_pins {}
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] in $hardened_blocks} {
    lappend partition_clock_pins $iterm
  } else {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm [concat $partition_clock_pins $sram_clock_pins] {
  $iterm disconnect
}
puts "clock: [llength $partition_clock_pins] partition and [llength $sram_clock_pins] SRAM clock pins off $clock_port"

# Register tree
# As in the partition: leaves cluster by the kit's fanout limit of 8, the
# trunk gets a buffer every 150 um, and no dummy loads. The top's buffers are
# one size up from the partition's. The tree builder clusters only the
# ungated registers here, so the last buffers of each gated net drive their
# registers across the band, and with the partition's sizes the gated
# branches drifted apart until hold repair ran out of buffers (RSZ-0060 at
# 663 and 769 endpoints, run record "Power").
set top_leaf_buffer sg13g2_buf_4
set top_tree_buffers {sg13g2_buf_4 sg13g2_buf_8}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $top_tree_buffers \
  -sink_clustering_enable -sink_clustering_buffer $top_leaf_buffer \
  -sink_clustering_size $max_fanout -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -dont_use_dummy_load

# Far sinks, as in the partition
# One run hung u_vector_port.skid_second[108]_reg 866 um from its leaf
# buffer on the skid buffer's gated clock, 160 ps of slew at the typical
# corner against the limit of 150 ps.
buffer_far_clock_sinks 150

# A clock buffer driven by the loads' net, the loads moved to its output
proc clock_stage {master_name name loads x y} {
  global db_block dbu
  set net [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $db_block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Roots of the tree
# The tree builder also treats the clock gates as macros, so clk drives two
# roots, the gates' tree and the registers' tree.
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_roots $iterm
  }
}
if {[llength $tree_roots] == 0} {
  error "clock: $clock_port drives no tree"
}
lassign [[[lindex $tree_roots 0] getInst] getLocation] root_x root_y
set root_x [expr {$root_x / double($dbu)}]
set root_y [expr {$root_y / double($dbu)}]

# Branches off the clock port
# A root buffer beside the tree's root drives one repeater chain to each pin,
# at most 300 um a stage, the last repeater at the pin. The tree builder is not
# used here: it would treat these pins as macros again. Each repeater goes in
# just ahead of the pin, so the chain is built from the root's end and the
# repeater at the pin comes last. Built the other way, the pin hung on a
# 300 um wire with 0.27 ns of slew, which the partition's views can't see.
set repeater_spacing 300.0
proc clock_branch {name pins} {
  global db_block dbu clock_net clock_root_buffer clock_port root_x root_y repeater_spacing
  set branch_net [odb::dbNet_create $db_block ${clock_port}_$name]
  $branch_net setSigType CLOCK
  set root [odb::dbInst_create $db_block [[ord::get_db] findMaster $clock_root_buffer] ${clock_port}_${name}_root]
  [$root findITerm A] connect $clock_net
  [$root findITerm X] connect $branch_net
  $root setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
  $root setPlacementStatus PLACED
  foreach iterm $pins {
    $iterm connect $branch_net
    set inst_name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set pin_y [expr {$pin_y / double($dbu)}]
    set span [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
    set stages [expr {max(1, int(ceil($span / $repeater_spacing)))}]
    for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
      set fraction [expr {double($stage) / $stages}]
      set x [expr {$pin_x + ($root_x - $pin_x) * $fraction}]
      set y [expr {$pin_y + ($root_y - $pin_y) * $fraction}]
      clock_stage $clock_root_buffer ${clock_port}_${inst_name}_repeater_$stage [list $iterm] $x $y
    }
    puts "clock: $inst_name/[[$iterm getMTerm] getName] behind $stages repeaters"
  }
}

# Partitions, balanced below
clock_branch partitions $partition_clock_pins

# SRAMs, ahead of the registers
# The macros' hold times reach 1.05 ns at the slow corner (A_BM, A_DIN),
# against setup times under 1 ns, and the register tree is over 3 ns deep
# there. Hung on its leaves, the write pins missed hold by up to 1.05 ns and
# hold repair ran out of buffers. Clocked early, the read starts sooner too.
clock_branch srams $sram_clock_pins

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# A partition's registers are clocked at its clk pin's arrival plus its own
# mean insertion delay, and should meet the mean of the top's registers.
# Delay stages go ahead of the register tree's root while any partition is
# late, then ahead of each early partition's pin, until each offset is within
# half a stage. The offset is taken at the fast corner, where hold across the
# boundary binds. The two trees scale differently between corners, so a mean
# of both corners left the partitions late at the fast one.
set balance_corner fast
proc partition_offsets {} {
  global db_block hardened_blocks clock_port flow_corners block_insertion balance_corner
  set offsets {}
  foreach corner $flow_corners {
    set top_mean($corner) [mean_clock_arrival $clock_port $corner]
  }
  foreach inst [$db_block getInsts] {
    set block_name [[$inst getMaster] getName]
    if {$block_name ni $hardened_blocks} {
      continue
    }
    set pin [get_pins [$inst getName]/$clock_port]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set figures {}
    foreach corner $flow_corners {
      set pin_arrival [sta::time_sta_ui [dict get $arrivals $clock_port $corner]]
      set registers [expr {$pin_arrival + $block_insertion($block_name,$corner)}]
      lappend figures $corner $pin_arrival $registers $top_mean($corner)
      set offset($corner) [expr {$registers - $top_mean($corner)}]
    }
    dict set offsets [$inst getName] [list $offset($balance_corner) $figures]
  }
  return $offsets
}
set delay_cell $clock_trunk_buffer
set step 0.0
set serial 0
for {set round 0} {$round < 60} {incr round} {
  set offsets [partition_offsets]
  set values [lmap {name item} $offsets {lindex $item 0}]
  set latest [tcl::mathfunc::max {*}$values]
  set tolerance [expr {$step > 0 ? $step / 2 : 0.05}]
  if {$latest > $tolerance} {
    clock_stage $delay_cell clock_delay_$serial $tree_roots $root_x $root_y
  } else {
    set early {}
    foreach {name item} $offsets {
      if {[lindex $item 0] < -$tolerance} {
        lappend early $name
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach name $early {
      set pin [[$db_block findInst $name] findITerm $clock_port]
      lassign [$pin getAvgXY] found pin_x pin_y
      clock_stage $delay_cell clock_delay_$serial [list $pin] [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]
      incr serial
    }
  }
  incr serial
  estimate_parasitics -placement
  set changes {}
  foreach {name item} [partition_offsets] {
    lappend changes [expr {abs([lindex $item 0] - [lindex [dict get $offsets $name] 0])}]
  }
  set step [tcl::mathfunc::max {*}$changes]
}
puts "clock: $serial delay stages in $round rounds"
foreach {name item} [partition_offsets] {
  puts [format "clock: %s offset %+.3f ns, %s" $name [lindex $item 0] [lindex $item 1]]
}

repair_clock_nets
detailed_placement

# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rebuffer chains
# Repair at placement strings single buffers on a side path (26 on the SSC
# step register's fan-out) and then fails on it. Buffers in such chains come
# out before the repair against the tree.
set chained {}
foreach inst [$db_block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours [[$other getInst] getName]
      }
    }
  }
  if {[llength [lsearch -all -glob $neighbours rebuffer*]] > 0} {
    lappend chained [$inst getName]
  }
}
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
puts "clock: [llength $chained] chained rebuffer cells removed"
estimate_parasitics -placement

# Slew and capacitance again, then setup with the tree's margin at the slow
# corner and hold at the fast corner
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# Balance after repair
estimate_parasitics -placement
set report $build_dir/reports/4_cts_balance.txt
set fd [open $report w]
puts $fd "instance corner clk_pin_ns block_registers_ns top_registers_ns offset_ns"
foreach {name item} [partition_offsets] {
  foreach {corner pin_arrival registers top_mean} [lindex $item 1] {
    puts $fd [format "%s %s %.3f %.3f %.3f %+.3f" $name $corner $pin_arrival $registers $top_mean \
      [expr {$registers - $top_mean}]]
  }
}
close $fd
set fd [open $report]
puts [read $fd]
close $fd
