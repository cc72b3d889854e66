# Views, constraints and reports shared by the OpenROAD stages

source flow/design.tcl
set_thread_count 4

# Only the setup and hold corners are loaded for implementation.
set flow_corners {slow fast}

# Hardened blocks are read as the views that their own flow wrote.
proc block_views {name} {
  return build/$name/views
}

proc read_views {} {
  global tech_lef cell_lef sram_lefs hardened_blocks
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  foreach name $hardened_blocks {
    read_lef [block_views $name]/$name.lef
  }
}

proc read_libraries {} {
  global flow_corners hardened_blocks
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach name $hardened_blocks {
      read_liberty -corner $corner [block_views $name]/${name}_$corner.lib
    }
  }
}

# The timer only warns about a name that matches nothing, so any timer
# warning while the constraints are read stops the flow.
proc read_constraints {} {
  global sdc_files flow_dir dont_use_cells
  foreach sdc $sdc_files {
    tee -variable messages [list read_sdc $sdc]
    set faults [regexp -all -line -inline {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
    if {[llength $faults] > 0} {
      error "flow: [llength $faults] timer warnings while reading $sdc, first: [lindex $faults 0]"
    }
  }
  source $flow_dir/kit/rc.tcl
  set_dont_use $dont_use_cells
}

# From the clock tree on, the port budgets count from the built tree.
proc load_stage {odb} {
  read_db $odb
  read_libraries
  if {[regexp {(\d+)_[^/]*\.odb$} $odb -> stage_number] && $stage_number >= 4} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  } else {
    predict_clock_gate_latency
  }
}

proc stage_reports {stage} {
  global build_dir
  set report $build_dir/reports/$stage.txt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build_dir/reports/${stage}_setup.txt
  set fd [open $report w]
  puts $fd "stage $stage"
  puts $fd "setup_worst_slack_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
  puts $fd "setup_tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
  puts $fd "hold_worst_slack_ns [sta::format_time [sta::worst_slack_cmd min] 3]"
  puts $fd "hold_tns_ns [sta::format_time [sta::total_negative_slack_cmd min] 3]"
  close $fd

  # Electrical violations, counted from the checker's own list
  set rules $build_dir/reports/${stage}_rules.txt
  set violations [electrical_violations $rules]
  set fd [open $report a]
  foreach kind {slew capacitance fanout} {
    puts $fd "max_${kind}_violations [dict get $violations $kind]"
  }
  close $fd

  # Utilisation: standard cells and macros over the core, fill left out
  set db_block [ord::get_db_block]
  set dbu [$db_block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core_area [expr {[[$db_block getCoreArea] area] / double($dbu) / $dbu}]
  set fd [open $report a]
  puts $fd "cells $cells"
  puts $fd [format "cell_area_um2 %.0f" $cell_area]
  puts $fd [format "macro_area_um2 %.0f" $macro_area]
  puts $fd [format "core_area_um2 %.0f" $core_area]
  puts $fd [format "utilisation_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $fd
  puts "flow: $stage"
  set fd [open $report]
  puts [read $fd]
  close $fd
}

proc save_picture {path} {
  if {![gui::enabled]} {
    puts "flow: no picture of [file tail $path], OpenROAD runs without its GUI"
    return
  }
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopVia1" visible false
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  save_image -area $area -width 900 $path
  puts "flow: picture in $path"
}

# Cell area over row area in horizontal bands of the core, split at the given
# heights (um)
proc report_band_density {report cuts} {
  set db_block [ord::get_db_block]
  set dbu [$db_block getDbUnitsPerMicron]
  set core [$db_block getCoreArea]
  set edges [concat [list [expr {[$core yMin] / double($dbu)}]] $cuts [list [expr {[$core yMax] / double($dbu)}]]]
  set fd [open $report a]
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set low [lindex $edges $i]
    set high [lindex $edges [expr {$i + 1}]]
    set row_area 0.0
    foreach row [$db_block getRows] {
      set box [$row getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$y >= $low && $y < $high} {
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
      }
    }
    set cell_area 0.0
    foreach inst [$db_block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
      }
      set box [$inst getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$y >= $low && $y < $high} {
        set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
      }
    }
    set density [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
    puts $fd [format "band %.1f-%.1f um: cells %.0f um2 over rows %.0f um2, %.1f%%" $low $high $cell_area $row_area $density]
  }
  close $fd
}

# Each supply port shape of every macro, and whether a grid via lands on it
proc report_macro_supply {report} {
  set db_block [ord::get_db_block]
  set fd [open $report w]
  set open_shapes 0
  foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        puts $fd "[$inst getName]/[[$iterm getMTerm] getName]: no net"
        incr open_shapes
        continue
      }
      set landings {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            continue
          }
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend landings [list [[$via getBottomLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set shapes 0
      set reached 0
      foreach item [$iterm getGeometries] {
        lassign $item layer rect
        incr shapes
        foreach landing $landings {
          lassign $landing via_layer x1 y1 x2 y2
          if {$via_layer eq [$layer getName] && $x1 < [$rect xMax] && $x2 > [$rect xMin] \
                && $y1 < [$rect yMax] && $y2 > [$rect yMin]} {
            incr reached
            break
          }
        }
      }
      incr open_shapes [expr {$shapes - $reached}]
      puts $fd "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]: $reached of $shapes shapes reached by a grid via"
    }
  }
  puts $fd "macro supply shapes without a grid via: $open_shapes"
  close $fd
  return $open_shapes
}

# Stop on unclocked registers, unconstrained endpoints, loops or clock faults
proc check_constraints {stage} {
  global build_dir
  set report $build_dir/reports/${stage}_constraints.txt
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report]} {
    error "flow: $stage has constraint faults, see $report"
  }
}

# Stop on a supply pin that is on no net or on a net of the other kind, and on
# a grid that leaves shapes or rails unconnected
proc check_supply {} {
  set open_pins 0
  set first {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_pins
        if {$first eq {}} {
          set first "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open_pins > 0} {
    error "flow: $open_pins supply pins on no supply net of their kind, first $first"
  }
  check_power_grid -net VDD -floorplanning
  check_power_grid -net VSS -floorplanning
  puts "flow: every supply pin on its net, grid connected"
}

# Stop on a macro outside the core, off the manufacturing grid or overlapping another
proc check_macros {} {
  set db_block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$db_block getCoreArea]
  set boxes {}
  foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "flow: macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "flow: macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "flow: macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        error "flow: macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "flow: [llength $boxes] macros fixed inside the core, on grid and apart"
}

# Setup repair without long buffer chains
# repair_timing can string dozens of rebuffer cells along one side path and
# then stop on it (the partition lost 0.8 ns so after its tree). Chains of
# rebuffer cells are taken out again, and the repair is rerun without its
# buffering move.
proc repair_setup {margin estimate} {
  repair_timing -setup -setup_margin $margin -repair_tns 100
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [[$load getInst] getName]
        }
      }
      if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
        lappend chained [$inst getName] [lindex $loads 0]
      }
    }
  }
  set chained [lsort -unique $chained]
  puts "flow: [llength $chained] chained rebuffer cells"
  if {[llength $chained] == 0} {
    return
  }
  # Once the design is globally routed, remove_buffers crashes in the global
  # router's net removal (signal 11 in GlobalRouter::removeNet), inside or
  # outside an incremental route and after a full reroute alike. The chains
  # are then left in place.
  if {$estimate eq "-global_routing"} {
    puts "flow: chained rebuffer cells left in place after global routing"
    return
  }
  remove_buffers {*}$chained
  estimate_parasitics {*}$estimate
  repair_timing -setup -setup_margin $margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
}

# Metal1 keep-out around the SRAM macros
# The tables' Metal1 is wider than 0.15 um at their edges, where the kit's
# rule M1.e wants 0.22 um of space, and the LEF does not tell the router so.
# A router wire 0.09 um from the 256x64 table's edge broke the rule twice in
# one routed partition. A 0.3 um strip of Metal1 obstruction on each side of
# every SRAM keeps wires at that distance.
proc sram_metal1_keepout {} {
  global sram_macros
  set db_block [ord::get_db_block]
  set dbu [$db_block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer Metal1]
  set width [expr {round(0.3 * $dbu)}]
  set strips 0
  foreach obstruction [$db_block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      return 0
    }
  }
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_macros} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach strip [list \
        [list [expr {$x0 - $width}] [expr {$y0 - $width}] $x0 [expr {$y1 + $width}]] \
        [list $x1 [expr {$y0 - $width}] [expr {$x1 + $width}] [expr {$y1 + $width}]] \
        [list $x0 [expr {$y0 - $width}] $x1 $y0] \
        [list $x0 $y1 $x1 [expr {$y1 + $width}]]] {
      odb::dbObstruction_create $db_block $layer {*}$strip
      incr strips
    }
  }
  puts "flow: $strips Metal1 keep-out strips beside the SRAMs"
  return $strips
}

# Logic gates of the smallest drive do not drive long wires
# The flow's estimate gives each layer one capacitance per micron, while
# extraction reads a long wire with few neighbours up to 40% lighter and one
# in a crowded channel heavier. On a gate of the smallest drive that error
# is a large share of the stage's delay: in release 1.2's final run one
# sg13g2_o21ai_1 on 180 um of Metal4 read 44.7 fF estimated and 26.1 fF
# extracted, 0.13 ns of one path's difference (RC correlation record). Every
# signal net that a combinational gate of drive 1 drives with more than
# limit_pf of estimated wire capacitance gets the given buffer beside its
# driver, so that the long wire hangs on a stronger output. Needs the
# global routing estimate; the caller legalises and reroutes.
proc buffer_long_gate_nets {limit_pf buffer_cell} {
  set db_block [ord::get_db_block]
  set dbu [$db_block getDbUnitsPerMicron]
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set nets {}
  foreach net [$db_block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isSequential] || ![string match *_1 $name]
        || [string match *buf_* $name] || [string match *dly* $name] || [string match *lgcp* $name]} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "flow: no timing net for [$net getName]"
    }
    set capacitance [sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max]
    if {$capacitance > $limit_pf * 1e-12} {
      lassign [$driver getAvgXY] found x y
      lappend nets [list $sta_net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  set serial 0
  foreach entry $nets {
    lassign $entry sta_net x y
    insert_buffer -buffer_cell $buffer_cell -net $sta_net -location [list $x $y] \
      -buffer_name longnet_$serial -net_name longnet_${serial}_net
    incr serial
  }
  puts "flow: $serial long nets of drive-1 gates buffered with $buffer_cell (limit [expr {$limit_pf * 1000}] fF)"
  return $serial
}

# Registers more than limit_um from their clock driver get a buffer beside
# them, one for each group of such registers within 50 um of each other. The
# trunk's buffer-to-buffer nets and the clock gates on it are left as the tree
# builder placed them, since a buffer there would delay a whole balanced
# subtree. The buffer is an sg13g2_buf_8 below the leaf. Fed from the leaf
# buffer's input instead, it stretched that trunk net to 0.38 pF and left
# leaf buffers at the top without loads.
proc buffer_far_clock_sinks {limit_um} {
  set db_block [ord::get_db_block]
  set dbu [$db_block getDbUnitsPerMicron]
  set far_limit [expr {$limit_um * $dbu}]
  set group_limit [expr {50 * $dbu}]
  set far_master [[ord::get_db] findMaster sg13g2_buf_8]
  set far_serial 0
  foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y

    # Far registers, grouped by distance to each group's first member
    set groups {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [string match *lgcp* [$master getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} {
        continue
      }
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] first first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= $group_limit} {
          lset groups $index end+1 [list $iterm $x $y]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $iterm $x $y]]
      }
    }

    foreach group $groups {
      set name clkfar_$far_serial
      incr far_serial
      set buffer [odb::dbInst_create $db_block $far_master $name]
      set branch [odb::dbNet_create $db_block ${name}_net]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      puts "clock: [$net getName] had [llength $group] sinks over $limit_um um from its driver, now on $name"
    }
  }
}

# The tree net above a clock net, walking up through the tree builder's and
# the flow's own tree buffers: the net that the tree was built on (a clock
# gate's output, a delay chain's end or the clock port's net).
proc clock_tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(clkbuf_|clkfanout_)} [$inst getName]]} {
      return $net
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
  return $net
}

# Registers that the tree builder hung on a tree net far from their own place
# move to the nearest leaf net of the same tree within limit_um that has room
# under the fanout limit. Leaves of one tree are balanced, so such a register
# is clocked near the tree's mean. In the fourth RC correlation attempt's
# final run the tree builder gave one branch buffer at y = 779 um only
# registers near the bottom edge, 715 um away; the far-sink buffer beside them
# still hung on that buffer's 0.38 pF net, and the port register
# status_busy_reg was clocked 0.54 ns after the mean at sign-off. A tree
# buffer left without loads is removed.
proc rehome_far_clock_sinks {limit_um} {
  global max_fanout
  set db_block [ord::get_db_block]
  set dbu [$db_block getDbUnitsPerMicron]
  set far_limit [expr {$limit_um * $dbu}]

  # Tree nets driven by the tree builder's buffers, with the driver's place,
  # load count, tree, and whether every load is a register (a leaf)
  set tree_nets {}
  foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set loads 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [string match *lgcp* [$master getName]]} {
          set leaf 0
        }
      }
    }
    if {$driver eq "NULL" || $loads == 0 || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    dict set tree_nets [$net getName] [list $net $x $y $loads [[clock_tree_root $net] getName] $leaf [$driver getInst]]
  }

  set moved 0
  foreach name [dict keys $tree_nets] {
    lassign [dict get $tree_nets $name] net driver_x driver_y loads root
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match *lgcp* [$master getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} {
        continue
      }
      set best ""
      set best_distance $far_limit
      foreach other [dict keys $tree_nets] {
        lassign [dict get $tree_nets $other] other_net other_x other_y other_loads other_root other_leaf
        if {$other eq $name || !$other_leaf || $other_root ne $root || $other_loads >= $max_fanout} {
          continue
        }
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance <= $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        continue
      }
      set target [lindex [dict get $tree_nets $best] 0]
      set register [[$iterm getInst] getName]
      $iterm disconnect
      $iterm connect $target
      dict set tree_nets $best [lreplace [dict get $tree_nets $best] 3 3 [expr {[lindex [dict get $tree_nets $best] 3] + 1}]]
      incr loads -1
      dict set tree_nets $name [lreplace [dict get $tree_nets $name] 3 3 $loads]
      incr moved
      puts [format "clock: %s moved from %s to %s, %.0f um from its driver" $register $name $best [expr {$best_distance / double($dbu)}]]
    }
    if {$loads == 0} {
      set driver [lindex [dict get $tree_nets $name] 6]
      puts "clock: [$driver getName] left without loads, removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      dict unset tree_nets $name
    }
  }
  puts "clock: $moved far registers moved to a nearer leaf of their tree"
}

# Clock arrival of the registers on port paths against the mean arrival of
# all registers, at one corner, in the way sign-off's clock check counts it
# (registers on port paths within 500 ps of the mean in a block with
# macros). Port registers are the registers whose data pin an input reaches
# and those whose output reaches an output, the clock, scan and reset ports
# left out, since in function mode scan is held off and the reset enters
# through its synchroniser. Writes one line a register over the limit and a
# summary line to the report, and returns the number over the limit.
proc check_port_register_skew {corner limit report} {
  global clock_port
  sta::worst_slack_cmd max
  set skip [list $clock_port scan_en scan_mode rst_n]
  set inputs {}
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && $name ni $skip && ![string match scan_* $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "check_port_register_skew: no input or output port to trace"
  }
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set port_registers [dict create]
  set reached [concat [get_fanout -from $inputs -flat -endpoints_only -trace_arcs timing] \
    [get_fanin -to $outputs -flat -startpoints_only -trace_arcs timing]]
  foreach pin $reached {
    if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
      continue
    }
    if {[get_property $pin lib_pin_name] in {RESET_B SE SCE SI}} {
      continue
    }
    set inst [get_full_name $cell]
    if {[dict exists $clock_pins $inst]} {
      dict set port_registers $inst 1
    }
  }
  if {[dict size $port_registers] == 0} {
    error "check_port_register_skew: no register on a port path"
  }
  set mean [mean_clock_arrival $clock_port $corner]
  set over 0
  set worst 0.0
  set worst_name ""
  set fd [open $report a]
  foreach inst [lsort [dict keys $port_registers]] {
    set pin [dict get $clock_pins $inst]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock_port $corner]} {
      close $fd
      error "check_port_register_skew: no $clock_port arrival at $inst at $corner"
    }
    set arrival [sta::time_sta_ui [dict get $arrivals $clock_port $corner]]
    set offset [expr {abs($arrival - $mean)}]
    if {$offset > $worst} {
      set worst $offset
      set worst_name $inst
    }
    if {$offset > $limit} {
      incr over
      puts $fd [format "port_register_over %s %.3f ns (mean %.3f)" $inst $arrival $mean]
    }
  }
  puts $fd [format "port_register_skew_%s_ns %.3f %s, %d port registers, %d over %.2f ns" \
    $corner $worst $worst_name [dict size $port_registers] $over $limit]
  close $fd
  return $over
}

# Mean slow-corner clock arrival at the clock pins of the registers on net
proc net_register_arrival {net corner} {
  global clock_port
  # The arrivals are read from the timer's graph, so timing is brought up to
  # date first.
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock_port $corner]} {
      error "net_register_arrival: no $clock_port arrival at [get_full_name $pin] at $corner ($arrivals)"
    }
    set sum [expr {$sum + [sta::time_sta_ui [dict get $arrivals $clock_port $corner]]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# A far-sink buffer (buffer_far_clock_sinks) hangs on the tree net that the
# tree builder gave its registers, which can lie hundreds of micrometres
# away, so its registers are clocked late by that unrepeated wire. Each such
# buffer is fed instead through a chain of trunk buffers, one every
# spacing_um along the way, from that net or from a net higher up the same
# tree, whichever brings its registers' arrival at the slow corner nearest
# to the mean arrival of all registers on placement parasitics. Each choice is
# timed with its chain built, and the chain is taken down again until the
# best is known.
proc retap_far_clock_buffers {spacing_um corner} {
  global clock_port clock_trunk_buffer
  set db_block [ord::get_db_block]
  set dbu [$db_block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $clock_trunk_buffer]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_clock_arrival $clock_port $corner]
  set serial 0
  foreach far [$db_block getInsts] {
    if {![string match clkfar_* [$far getName]]} {
      continue
    }
    set input [$far findITerm A]
    set output_net [[$far findITerm X] getNet]
    set home [$input getNet]
    lassign [$input getAvgXY] found far_x far_y
    # Candidate nets: the home net and those above it in the same tree
    set candidates {}
    set net $home
    for {set depth 0} {$depth < 16} {incr depth} {
      lappend candidates $net
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL" || ![regexp {^(clkbuf_|clkfanout_)} [[$driver getInst] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set best ""
    set best_offset 1e9
    set report {}
    foreach candidate $candidates {
      set chain [far_chain_build $candidate $input $far_x $far_y $spacing_um $master far_trial]
      estimate_parasitics -placement
      set arrival [net_register_arrival $output_net $corner]
      far_chain_remove $chain $input $home
      set offset [expr {abs($arrival - $mean)}]
      lappend report [format "%s %d %.3f" [$candidate getName] [llength $chain] $arrival]
      if {$offset < $best_offset} {
        set best $candidate
        set best_offset $offset
      }
    }
    set chain [far_chain_build $best $input $far_x $far_y $spacing_um $master clkchain_$serial]
    incr serial
    estimate_parasitics -placement
    puts [format "clock: %s fed from %s through %d buffers, its registers at %.3f ns against the mean %.3f ns at %s (tried: %s)" \
      [$far getName] [$best getName] [llength $chain] [net_register_arrival $output_net $corner] $mean $corner [join $report {, }]]
  }
}

# A chain of buffers from net source to the pin sink, one every spacing_um
# on the straight line from the source's driver to the sink; returns the
# chain's instances, first to last.
proc far_chain_build {source sink sink_x sink_y spacing_um master prefix} {
  set db_block [ord::get_db_block]
  set dbu [$db_block getDbUnitsPerMicron]
  set driver NULL
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] found x0 y0
  set distance [expr {abs($sink_x - $x0) + abs($sink_y - $y0)}]
  set count [expr {int($distance / ($spacing_um * $dbu))}]
  set chain {}
  set net $source
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $db_block $master $name]
    set branch [odb::dbNet_create $db_block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {int($x0 + $share * ($sink_x - $x0))}] [expr {int($y0 + $share * ($sink_y - $y0))}]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    set net $branch
  }
  $sink disconnect
  $sink connect $net
  return $chain
}

proc far_chain_remove {chain sink home} {
  $sink disconnect
  $sink connect $home
  foreach buffer [lreverse $chain] {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Slew, capacitance and fanout violations at each corner. The checker's list
# (-violators) and its counts leave out a pin that misses its limit by a
# hair, which its verbose report of the worst pin shows as violated: in the
# fifth RC correlation attempt's final run a table output's net read
# 64.03 fF against its 64 fF limit at the slow corner, sign-off failed it,
# and the flow's list was empty. So the worst pin of each kind is read from
# the verbose report too, and added to the list where it is violated. Writes
# the list to the file rules, in the checker's format, and returns the count
# of each kind, a pin counted once for each corner where it fails.
proc electrical_violations {rules} {
  global flow_corners
  set violations [dict create slew 0 capacitance 0 fanout 0]
  set fd [open $rules w]
  foreach corner $flow_corners {
    tee -quiet -variable listed [list report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner]
    tee -quiet -variable worst [list report_check_types -max_slew -max_capacitance -max_fanout -verbose -digits 5 -scenes $corner]
    puts $fd "corner $corner"
    puts $fd $listed
    set pins [dict create]
    set section none
    foreach line [split $listed \n] {
      if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
        set section $kind
      } elseif {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && $section ne "none"} {
        dict incr violations $section
        dict set pins "$section $pin" 1
      }
    }
    set section none
    set pin ""
    foreach line [split $worst \n] {
      if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> kind]} {
        set section $kind
        set pin ""
      } elseif {[regexp {^Pin (\S+)} $line -> pin]} {
      } elseif {[regexp {^max (?:slew|capacitance|fanout)\s+(\S+)} $line -> limit]} {
      } elseif {[regexp {^(?:slew|capacitance|fanout)\s+(\S+)} $line -> value]} {
      } elseif {[regexp {^Slack\s+(\S+)\s+\(VIOLATED\)} $line -> slack] && $section ne "none" && $pin ne ""} {
        if {![dict exists $pins "$section $pin"]} {
          dict incr violations $section
          puts $fd "max $section, worst pin of the verbose report, left out of the list above"
          puts $fd "$pin $limit $value $slack (VIOLATED)"
        }
        set pin ""
      }
    }
  }
  close $fd
  return $violations
}
