# Floorplan and scan targets of a placed partition
# Run: openroad -exit -no_splash scripts/check_targets.tcl with DB set to a
# placed database and SETUP to the block's setup.tcl

foreach name {DB SETUP} {
  if {![info exists ::env($name)]} {
    puts "check_targets: FAIL environment variable $name is not set"
    exit 1
  }
}
if {![file exists $::env(DB)]} {
  puts "check_targets: FAIL database $::env(DB) not found"
  exit 1
}
source flow/kit/kit.tcl
source $::env(SETUP)
foreach name {die_width die_height core_box core_utilisation} {
  if {![info exists $name]} {
    puts "check_targets: FAIL $::env(SETUP) sets no $name"
    exit 1
  }
}
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set checks 0

proc result {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "check_targets: pass $text"
  } else {
    puts "check_targets: FAIL $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set die [$block getDieArea]
set die_top [um [$die yMax]]

# Sort the instances
set macros {}
set cell_area 0.0
set macro_area 0.0
set flops {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_slgcp* [$master getName]]} {
    lappend clock_gates $inst
  } elseif {[$master isSequential]} {
    lappend flops $inst
  }
}

# Settings of the flow
result [expr {abs($core_utilisation - 0.56) < 1e-6}] "starting utilisation setting is $core_utilisation (target 0.56)"

# Outline: the frozen figures of the setup file, exactly in database units
proc box_text {box} {
  return [join [lmap value $box {format %.3f [um $value]}] " "]
}
set frozen_die [list 0 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set frozen_core [lmap value $core_box {expr {round($value * $dbu)}}]
set actual_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set actual_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set same_outline 1
foreach frozen [concat $frozen_die $frozen_core] actual [concat $actual_die $actual_core] {
  if {$frozen != $actual} {
    set same_outline 0
  }
}
result $same_outline "outline die ([box_text $actual_die]) core ([box_text $actual_core]) um, frozen die ([box_text $frozen_die]) core ([box_text $frozen_core]) um"

# Core shape and utilisation
set ratio [expr {$core_height / $core_width}]
result [expr {abs($ratio - 1.6) <= 0.05}] [format "core %.1f x %.1f um, height over width %.3f (1.6 +- 0.05)" $core_width $core_height $ratio]
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {$utilisation >= 0.50 && $utilisation <= 0.68}] [format "placed utilisation %.3f (cells %.0f um2, macros %.0f um2), within 0.50 to 0.68" $utilisation $cell_area $macro_area]

# Tables: kind, orientation, flush with the north edge and their side
set expected {RM_IHPSG13_1P_256x64_c2_bm_bist {R90 west} RM_IHPSG13_1P_256x32_c2_bm_bist {R270 east}}
result [expr {[llength $macros] == 2}] "partition holds [llength $macros] macros (expected 2)"
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $expected $master_name]} {
    result 0 "macro [$inst getName] is a $master_name, which the floorplan does not plan"
    continue
  }
  lassign [dict get $expected $master_name] orient side
  set box [$inst getBBox]
  result [expr {[$inst getOrient] eq $orient}] "[$inst getName] orientation [$inst getOrient] (expected $orient)"
  result [expr {abs([um [$box yMax]] - $core_ury) < 0.01}] [format "%s top edge at %.2f, core top at %.2f" [$inst getName] [um [$box yMax]] $core_ury]
  if {$side eq "west"} {
    set gap [expr {[um [$box xMin]] - $core_llx}]
  } else {
    set gap [expr {$core_urx - [um [$box xMax]]}]
  }
  result [expr {abs($gap) < 0.01}] [format "%s stands on the %s edge of the core (gap %.2f um)" [$inst getName] $side $gap]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] placement status [$inst getPlacementStatus] is fixed"
}

# Keep-outs: no standard cell within the halo of a table
set halo 5.0
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set llx [expr {[um [$box xMin]] - $halo}]
  set lly [expr {[um [$box yMin]] - $halo}]
  set urx [expr {[um [$box xMax]] + $halo}]
  set ury [expr {[um [$box yMax]] + $halo}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[um [$cell_box xMax]] > $llx && [um [$cell_box xMin]] < $urx && [um [$cell_box yMax]] > $lly && [um [$cell_box yMin]] < $ury} {
      incr intruders
      if {$intruders <= 3} {
        puts "check_targets: [$cell getName] ([[$cell getMaster] getName]) lies within the keep-out of [$inst getName]"
      }
    }
  }
}
result [expr {$intruders == 0}] "standard cells inside a $halo um keep-out of a table: $intruders"

# Pin sides
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return [lindex $boxes 0]
}
set wrong_side {}
set south_x {}
set above_metal5 {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend wrong_side "$name (not placed)"
    continue
  }
  set layer [[$box getTechLayer] getName]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    result [expr {$layer eq "TopMetal1"}] "supply pin $name on $layer (expected TopMetal1)"
    continue
  }
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    lappend above_metal5 "$name ($layer)"
  }
  if {[string match edge_* $name]} {
    if {$y > 2.0} {
      lappend wrong_side $name
    }
    regexp {^edge_([a-z_]+)\[([0-9]+)\]$} $name -> field bit
    if {$field eq "fine_delay"} {
      set slot [expr {$bit / 7}]
    } else {
      set slot $bit
    }
    lappend south_x [list $slot [um [expr {([$box xMin] + [$box xMax]) / 2}]] $name]
  } elseif {$y < $die_top - 2.0} {
    lappend wrong_side $name
  }
}
result [expr {[llength $wrong_side] == 0}] "signal pins off their planned edge: [llength $wrong_side] [lrange $wrong_side 0 4]"
result [expr {[llength $above_metal5] == 0}] "signal pins above Metal5: [llength $above_metal5] [lrange $above_metal5 0 4]"
set out_of_order 0
set previous_slot -1
set previous_x -1.0
foreach entry [lsort -real -index 1 $south_x] {
  lassign $entry slot x name
  if {$slot < $previous_slot} {
    incr out_of_order
  }
  set previous_slot $slot
}
result [expr {[llength $south_x] == 160 && $out_of_order == 0}] "edge pins on the south edge: [llength $south_x] of 160, $out_of_order out of slot order"

# Scan: every flop a scan flop with its enable on scan_en
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set bterm_driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
          foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal]} {
              set next [$input getNet]
            }
          }
        } else {
          return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set net $next
  }
  return "nothing"
}
set plain_flops {}
set enables_elsewhere {}
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master_name]} {
    lappend plain_flops "[$inst getName] ($master_name)"
    continue
  }
  set sce [$inst findITerm SCE]
  set source [driver_through_buffers [$sce getNet]]
  if {$source ne $scan_enable_port} {
    lappend enables_elsewhere "[$inst getName] ($source)"
  }
}
result [expr {[llength $flops] > 0 && [llength $plain_flops] == 0}] "flops that are not scan flops: [llength $plain_flops] of [llength $flops] [lrange $plain_flops 0 2]"
result [expr {[llength $enables_elsewhere] == 0}] "scan flops whose SCE is not driven by $scan_enable_port: [llength $enables_elsewhere] [lrange $enables_elsewhere 0 2]"
set gates_elsewhere {}
foreach inst $clock_gates {
  set source [driver_through_buffers [[$inst findITerm SCE] getNet]]
  if {$source ne $scan_enable_port} {
    lappend gates_elsewhere "[$inst getName] ($source)"
  }
}
result [expr {[llength $gates_elsewhere] == 0}] "clock gates whose test enable is not driven by $scan_enable_port: [llength $gates_elsewhere] of [llength $clock_gates] [lrange $gates_elsewhere 0 2]"
set chain_length [expr {int(ceil([llength $flops] / 4.0))}]
result [expr {$chain_length <= 1000}] "four chains of at most $chain_length flops each (limit 1000)"

# Registers at SRAM inputs have no asynchronous reset
set reset_flops {}
set traced 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_(ADDR|MEN|WEN|REN|DIN)} $pin]} {
      continue
    }
    set source [driver_through_buffers [$iterm getNet]]
    set driver_inst [$block findInst [lindex [split $source /] 0]]
    if {$driver_inst eq "NULL" || ![[$driver_inst getMaster] isSequential]} {
      continue
    }
    incr traced
    set reset [$driver_inst findITerm RESET_B]
    if {$reset eq "NULL"} {
      continue
    }
    set reset_source [driver_through_buffers [$reset getNet]]
    set reset_inst [$block findInst [lindex [split $reset_source /] 0]]
    if {$reset_inst eq "NULL" || ![string match sg13g2_tiehi* [[$reset_inst getMaster] getName]]} {
      lappend reset_flops "[$driver_inst getName] ($reset_source)"
    }
  }
}
result [expr {$traced > 0 && [llength $reset_flops] == 0}] "registers at SRAM inputs with an asynchronous reset: [llength $reset_flops] of $traced traced [lrange $reset_flops 0 2]"

# Routing layers of the flow
result [expr {[lindex $signal_layers end] eq "Metal5"}] "signal routing layers $signal_layers (expected up to Metal5)"
result [expr {[lindex $clock_layers end] eq "Metal5"}] "clock routing layers $clock_layers (expected up to Metal5)"

puts "check_targets: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
