# edge_channel clock tree

# Liberty's fanout limit of 8 binds the tree too, so leaves cluster by 8 and
# the trunk gets a buffer every 150 um. The tree builder's dummy loads stop it
# here (CTS-0118 on sg13g2_inv_8), so it balances without them.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer_cells \
  -sink_clustering_enable -sink_clustering_buffer $clock_leaf_buffer \
  -sink_clustering_size $max_fanout -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -dont_use_dummy_load

# Tree nets over the fanout limit
# The tree builder gave the small gated tree's root all 16 of its leaf
# buffers (u_tables.staging_clk). Such a net gets one more level, its loads
# split west to east into groups of at most eight.
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set fanout_master [[ord::get_db] findMaster $clock_trunk_buffer]
set serial 0
foreach net [$db_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  for {set group 0} {$group < $groups} {incr group} {
    set name clkfanout_$serial
    incr serial
    set buffer [odb::dbInst_create $db_block $fanout_master $name]
    set branch [odb::dbNet_create $db_block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
  }
  puts "clock: [$net getName] had [llength $loads] loads, now $groups buffers"
}

# Far sinks
# The tree builder can hang a lone register on a leaf net whose cluster lies
# far away: in one run the ungated tree put u_tables.precomp_enable_reg
# 575 um from its leaf buffer, and its clock pin read 226 ps of slew at the
# typical corner against the limit of 150 ps.
# A far register first moves to a nearer leaf of its own tree where one has
# room (rehome_far_clock_sinks). The rest get a buffer beside them, fed
# through a chain of trunk buffers from the level of their tree that clocks
# them nearest the mean (retap_far_clock_buffers): in the fourth RC
# correlation attempt's final run the ungated tree had all its leaves above
# y = 700 um, and the port register status_busy_reg near the bottom edge was
# clocked 0.54 ns after the mean through 715 um of unrepeated wire.
rehome_far_clock_sinks 150
buffer_far_clock_sinks 150
retap_far_clock_buffers 150 slow

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew and capacitance again, then setup with the tree's margin at the slow
# corner and hold at the fast corner
repair_design
repair_setup $cts_setup_margin -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
