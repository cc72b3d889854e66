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
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $rules
  set fd [open $rules]
  set section none
  array set violations {slew 0 capacitance 0 fanout 0}
  foreach line [split [read $fd] \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      set section $kind
    } elseif {[string match "*VIOLATED*" $line] && $section ne "none"} {
      incr violations($section)
    }
  }
  close $fd
  set fd [open $report a]
  foreach kind {slew capacitance fanout} {
    puts $fd "max_${kind}_violations $violations($kind)"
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
