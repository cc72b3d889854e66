# Power by class from sign-off's per-instance power
# Run: openroad -exit -no_splash -threads 2 scripts/power_classes.tcl with
# POWER_DB set to a level's final database, POWER_TABLE to sign-off's
# power/instances.tsv of that level and POWER_OUT to a folder for the tables.
# POWER_REPORT and POWER_ACTIVITY default to report.json and
# activity/activity.tcl in the same sign-off folder.

package require json

proc fail {message} {
  puts "power_classes: FAIL ($message)"
  exit 1
}

foreach name {POWER_DB POWER_TABLE POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set db_file $::env(POWER_DB)
set table_file $::env(POWER_TABLE)
set out_dir $::env(POWER_OUT)
set signoff_dir [file dirname [file dirname $table_file]]
set report_file $signoff_dir/report.json
if {[info exists ::env(POWER_REPORT)]} {
  set report_file $::env(POWER_REPORT)
}
set activity_file $signoff_dir/activity/activity.tcl
if {[info exists ::env(POWER_ACTIVITY)]} {
  set activity_file $::env(POWER_ACTIVITY)
}
foreach path [list $db_file $table_file $report_file $activity_file] {
  if {![file readable $path]} {
    fail "no file $path"
  }
}
file mkdir $out_dir

proc read_report {path} {
  set fd [open $path]
  set text [read $fd]
  close $fd
  if {[catch {json::json2dict $text} report]} {
    fail "$path not read: $report"
  }
  foreach key {power_mw internal_power_mw switching_power_mw leakage_power_mw} {
    if {![dict exists $report figures $key]} {
      fail "$path has no figures.$key"
    }
  }
  return $report
}

read_db $db_file
set block [ord::get_db_block]
set level [$block getName]
set report [read_report $report_file]
if {[dict get $report top] ne $level} {
  fail "$report_file is the report of [dict get $report top], the database holds $level"
}

# Sign-off's table
set fd [open $table_file]
set header [gets $fd]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$table_file does not start with sign-off's header: $header"
}
set line_number 1
while {[gets $fd line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "$table_file line $line_number not read: $line"
  }
  lassign $fields name cell internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} {
      fail "$table_file line $line_number not read: $line"
    }
  }
  if {[info exists power($name)]} {
    fail "$name stands twice in $table_file"
  }
  set power($name) [list $cell $internal $switching $leakage $total]
}
close $fd
puts "power_classes: $level, [array size power] instances in $table_file"

# Instances of the database against the table
# The table's names carry no escapes, the database's escape the brackets.
set insts {}
set missing {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists inst_of($name)]} {
    fail "$name stands twice in $db_file without its escapes"
  }
  set inst_of($name) $inst
  set name_of($inst) $name
  lappend insts $inst
  if {![info exists power($name)]} {
    lappend missing $name
  } elseif {[lindex $power($name) 0] ne [[$inst getMaster] getName]} {
    fail "$name is [lindex $power($name) 0] in $table_file and [[$inst getMaster] getName] in $db_file"
  }
}
foreach name [array names power] {
  if {![info exists inst_of($name)]} {
    fail "instance $name of $table_file is not in $db_file"
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] instances of $db_file have no row in $table_file, first [lindex $missing 0]"
}

# Kinds of cell, from the LEF
foreach inst $insts {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[info exists kind($master_name)]} {
    continue
  }
  set inputs 0
  set outputs 0
  set clock_pins {}
  set output_pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
      if {[$mterm getSigType] eq "CLOCK"} {
        lappend clock_pins [$mterm getName]
      }
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
      set output_pin [$mterm getName]
    }
  }
  set clock_pins_of($master_name) $clock_pins
  set clock_of($master_name) [lindex $clock_pins 0]
  set output_of($master_name) $output_pin
  if {[$master getType] eq "CORE_SPACER"} {
    set kind($master_name) fill
  } elseif {[$master isBlock]} {
    set kind($master_name) block
  } elseif {[$master isSequential] && [llength $clock_pins] == 1} {
    set kind($master_name) sequential
  } elseif {$inputs == 1 && $outputs == 1} {
    set kind($master_name) buffer
  } else {
    set kind($master_name) logic
  }
}
proc kind_of {inst} {
  return $::kind([[$inst getMaster] getName])
}

# Clock tree
# Every clock pin is traced back to its driver, through buffers, inverters
# and clock gates, until a port. A cell on such a path is a tree cell, and
# a sequential cell on it is a clock gate. Each net keeps its root port, its
# nearest gate and the buffers and delay cells between it and the port.
proc delay_cell {name} {
  return [expr {[string match delaybuf_* $name] || [string match clock_delay_* $name]}]
}
proc clock_source {start} {
  global clock_memo tree_cell name_of
  set path {}
  set net $start
  while {1} {
    if {$net eq "NULL"} {
      set base [list "" "" 0 0]
      break
    }
    set id [$net getId]
    if {[info exists clock_memo($id)]} {
      set base $clock_memo($id)
      break
    }
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set base [list $port "" 0 0]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [kind_of $driver] ni {buffer sequential}} {
      set base [list "" "" 0 0]
      break
    }
    lappend path [list $id $driver]
    if {[llength $path] > 10000} {
      fail "clock path from [$start getName] does not end"
    }
    set pin [expr {[kind_of $driver] eq "buffer" ? [input_pin $driver] : $::clock_of([[$driver getMaster] getName])}]
    set net [[$driver findITerm $pin] getNet]
  }
  foreach step [lreverse $path] {
    lassign $step id driver
    lassign $base port gate stages delays
    if {$port ne ""} {
      set tree_cell($name_of($driver)) $port
    }
    if {[kind_of $driver] eq "sequential"} {
      set gate $name_of($driver)
    } else {
      incr stages
      incr delays [delay_cell $name_of($driver)]
    }
    set base [list $port $gate $stages $delays]
    set clock_memo($id) $base
  }
  return $base
}
proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
}

set sink_nets {}
set sink_records {}
foreach inst $insts {
  set master_name [[$inst getMaster] getName]
  if {[kind_of $inst] ni {sequential block}} {
    continue
  }
  foreach pin $clock_pins_of($master_name) {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set source [clock_source $net]
    set clock_sink($name_of($inst)) $source
    lappend sink_records [list $name_of($inst) $pin $source]
    lappend sink_nets $name_of($inst) $net
  }
}

# A leaf buffer drives the clock pin of a register or a macro.
foreach {name net} $sink_nets {
  if {[info exists tree_cell($name)]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [info exists tree_cell($name_of([$iterm getInst]))]} {
      set leaf($name_of([$iterm getInst])) 1
    }
  }
}

# The same tree by the nets' signal type, for comparison
set typed 0
set typed_only 0
set typed_only_names {}
set traced_only 0
foreach inst $insts {
  if {[kind_of $inst] ni {buffer sequential}} {
    continue
  }
  set output [$inst getFirstOutput]
  set clock_net [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
  set traced [info exists tree_cell($name_of($inst))]
  incr typed $clock_net
  if {$clock_net && !$traced} {
    incr typed_only
    lappend typed_only_names $name_of($inst)
  }
  if {$traced && !$clock_net} {
    incr traced_only
  }
}
set tree_line [format "clock tree: %d cells traced from the clock ports, %d cells drive nets of type CLOCK, %d only by type, %d only by tracing" \
  [array size tree_cell] $typed $typed_only $traced_only]
puts "power_classes: $tree_line"

# Units
# A register's unit is the first u_ instance in its name, else the level's
# own module.
proc unit_of {name} {
  foreach part [lrange [split $name .] 0 end-1] {
    if {[string match u_* $part]} {
      return $part
    }
  }
  return $::level
}

# Forward reach of the logic
# Each net reaches the units of the registers, clock gates and macros whose
# inputs it drives, through any other cell. Every input of a register is
# such an end, and output ports belong to the level's own module.
proc fanout_of {net} {
  global name_of level
  set ends {}
  set nets {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends $level
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inst_kind [kind_of $inst]
    if {$inst_kind eq "sequential"} {
      lappend ends [unit_of $name_of($inst)]
    } elseif {$inst_kind eq "block"} {
      lappend ends [expr {[info exists ::partition_power([[$inst getMaster] getName])] ? "partitions" : [unit_of $name_of($inst)]}]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $ends $nets]
}
set loops 0
proc net_reach {start} {
  global reach loops
  set stack [list $start]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set id [$net getId]
    if {[info exists reach($id)]} {
      set stack [lreplace $stack end end]
      continue
    }
    if {![info exists fanout($id)]} {
      set fanout($id) [fanout_of $net]
      set waiting 0
      foreach child [lindex $fanout($id) 1] {
        set child_id [$child getId]
        if {![info exists reach($child_id)] && ![info exists fanout($child_id)]} {
          lappend stack $child
          set waiting 1
        }
      }
      if {$waiting} {
        continue
      }
    }
    set units [lindex $fanout($id) 0]
    foreach child [lindex $fanout($id) 1] {
      set child_id [$child getId]
      if {[info exists reach($child_id)]} {
        lappend units {*}$reach($child_id)
      } else {
        incr loops
      }
    }
    set reach($id) [lsort -unique $units]
    set stack [lreplace $stack end end]
  }
  return $reach([$start getId])
}

# Partitions' own sign-off power
# A macro with a sign-off report of its own beside the level's is a
# partition, any other is an SRAM. A partition without one fails the totals.
foreach inst $insts {
  if {[kind_of $inst] ne "block"} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set path [file dirname [file dirname $report_file]]/$master_name/report.json
  if {[file exists $path]} {
    set partition_report [read_report $path]
    set partition_power($master_name) [lmap key {internal_power_mw switching_power_mw leakage_power_mw power_mw} {
      expr {[dict get $partition_report figures $key] * 1e-3}
    }]
  }
}

# Classes
set class_order {
  "clock tree"
  "clock gates"
  "registers"
  "macros"
  "repair buffers"
  "hold buffers"
  "logic by unit"
  "fill cells"
}
proc add {class sub share figures} {
  global rows
  lassign $figures internal switching leakage total
  set key [list $class $sub]
  if {![info exists rows($key)]} {
    set rows($key) {0 0 0 0 0}
  }
  lassign $rows($key) count sum_internal sum_switching sum_leakage sum_total
  set rows($key) [list [expr {$count + $share}] [expr {$sum_internal + $share * $internal}] \
    [expr {$sum_switching + $share * $switching}] [expr {$sum_leakage + $share * $leakage}] \
    [expr {$sum_total + $share * $total}]]
}
proc keep {class sub name figures} {
  global members
  lassign $figures internal switching leakage total
  lappend members($class) [list $total $internal $switching $name $sub]
}

set other_flow_clock {}
set other_tool_clock {}
set unit_diodes {}
set unit_ties {}
set unreached {}
set synthesis_buffers {}
foreach inst $insts {
  set name $name_of($inst)
  set master_name [[$inst getMaster] getName]
  set figures [lrange $power($name) 1 end]
  set inst_kind [kind_of $inst]
  set timing [expr {[$inst getSourceType] eq "TIMING"}]

  if {$inst_kind eq "fill"} {
    add "fill cells" $master_name 1.0 $figures
  } elseif {$inst_kind eq "block"} {
    if {[info exists partition_power($master_name)]} {
      add "macros" "partitions ($master_name)" 1.0 $partition_power($master_name)
      keep "macros" "partitions ($master_name)" $name $partition_power($master_name)
    } else {
      add "macros" "SRAMs" 1.0 $figures
      keep "macros" "SRAMs" $name $figures
    }
  } elseif {[info exists tree_cell($name)] && $inst_kind eq "sequential"} {
    add "clock gates" $master_name 1.0 $figures
    keep "clock gates" $master_name $name $figures
  } elseif {[info exists tree_cell($name)]} {
    # The tools mark what they add, the flow's own clock cells are told apart
    # by the names that the clock scripts give them, and the tree builder
    # names its delay buffers.
    if {$timing && [string match delaybuf_* $name]} {
      set sub "tree builder, delay buffers"
    } elseif {$timing && [string match clkbuf_* $name] && [info exists leaf($name)]} {
      set sub "tree builder, leaf buffers"
    } elseif {$timing && [string match clkbuf_* $name]} {
      set sub "tree builder, other tree buffers"
    } elseif {$timing} {
      set sub "tools, other cells on the tree"
      lappend other_tool_clock $name
    } elseif {[string match clkfar_* $name]} {
      set sub "flow, far-sink buffers (clkfar_*)"
    } elseif {[string match clkfanout_* $name]} {
      set sub "flow, fanout buffers (clkfanout_*)"
    } elseif {[string match clkchain_* $name]} {
      set sub "flow, far-sink chains (clkchain_*)"
    } elseif {[regexp {^clk_.*_(root|repeater_[0-9]+)$} $name]} {
      set sub "flow, branch roots and repeaters (clk_*)"
    } elseif {[string match clock_delay_* $name]} {
      set sub "flow, balance delay stages (clock_delay_*)"
    } else {
      set sub "flow, other clock cells"
      lappend other_flow_clock $name
    }
    add "clock tree" $sub 1.0 $figures
    keep "clock tree" $sub $name $figures
    set tree_sub($name) $sub
  } elseif {$inst_kind eq "sequential"} {
    add "registers" $master_name 1.0 $figures
    keep "registers" [unit_of $name] $name $figures
    set register_unit($name) [unit_of $name]
  } elseif {$inst_kind eq "buffer" && ($timing || [string match eco_* $name])} {
    # Repair by the tools, and the buffers of the flow's ECO rounds
    regsub {_?[0-9]+$} $name "" prefix
    if {$prefix eq "hold"} {
      add "hold buffers" "$prefix*" 1.0 $figures
      keep "hold buffers" "$prefix*" $name $figures
    } else {
      add "repair buffers" "$prefix*" 1.0 $figures
      keep "repair buffers" "$prefix*" $name $figures
    }
  } else {
    if {$inst_kind eq "buffer"} {
      lappend synthesis_buffers $name
    }
    set units {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal] || ([[$inst getMaster] getType] eq "CORE_ANTENNACELL" && [$iterm isInputSignal])} {
        lappend units {*}[net_reach $net]
      }
    }
    set units [lsort -unique $units]
    if {[llength $units] == 0} {
      set units [list "(no register reached)"]
      lappend unreached $name
    }
    set share [expr {1.0 / [llength $units]}]
    set master [$inst getMaster]
    foreach unit $units {
      add "logic by unit" $unit $share $figures
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        dict set unit_diodes $unit [expr {([dict exists $unit_diodes $unit] ? [dict get $unit_diodes $unit] : 0.0) + $share}]
      } elseif {[input_pin $inst] eq ""} {
        dict set unit_ties $unit [expr {([dict exists $unit_ties $unit] ? [dict get $unit_ties $unit] : 0.0) + $share}]
      }
    }
    keep "logic by unit" [expr {[llength $units] == 1 ? [lindex $units 0] : "[llength $units] units"}] $name $figures
  }
}

# Totals against sign-off's
set level_sums {0 0 0 0 0}
foreach key [array names rows] {
  set level_sums [lmap sum $level_sums value $rows($key) {expr {$sum + $value}}]
}
set level_total [lindex $level_sums 4]
set level_total_mw [expr {$level_total * 1e3}]
set report_total_mw [dict get $report figures power_mw]
set total_line [format "classes add up to %.4f mW, sign-off's total is %.4f mW" $level_total_mw $report_total_mw]
if {abs($level_total_mw - $report_total_mw) > 0.001} {
  fail $total_line
}
puts "power_classes: $total_line"

# Class table
proc mw {watts} {
  if {abs($watts) < 5e-7} {
    set watts 0.0
  }
  return [format %.3f [expr {$watts * 1e3}]]
}
proc class_rows {class} {
  global rows
  set subs {}
  foreach key [array names rows] {
    if {[lindex $key 0] eq $class} {
      lappend subs [list [lindex $rows($key) 4] [lindex $key 1]]
    }
  }
  return [lmap sub [lsort -real -decreasing -index 0 $subs] {lindex $sub 1}]
}
set fd [open $out_dir/classes.txt w]
puts $fd "level $level"
puts $fd "database $db_file"
puts $fd "table $table_file"
puts $fd "report $report_file"
puts $fd "$tree_line"
puts $fd "$total_line"
puts $fd ""
set line_format "%-52s %8s %12s %12s %10s %7s"
puts $fd [format $line_format class count internal_mw switching_mw total_mw share]
foreach class $class_order {
  set subs [class_rows $class]
  if {[llength $subs] == 0} {
    continue
  }
  set sums {0 0 0 0 0}
  foreach sub $subs {
    set sums [lmap sum $sums value $rows([list $class $sub]) {expr {$sum + $value}}]
  }
  lassign $sums count internal switching leakage total
  puts $fd [format $line_format $class [format %.0f $count] [mw $internal] [mw $switching] [mw $total] \
    [format %.1f%% [expr {100.0 * $total / $level_total}]]]
  foreach sub $subs {
    lassign $rows([list $class $sub]) count internal switching leakage total
    puts $fd [format $line_format "  $sub" [format %.0f $count] [mw $internal] [mw $switching] [mw $total] \
      [format %.1f%% [expr {100.0 * $total / $level_total}]]]
  }
}
puts $fd [format $line_format total [llength $insts] [mw [lindex $level_sums 1]] [mw [lindex $level_sums 2]] \
  [format %.3f $level_total_mw] 100.0%]
puts $fd ""

# Units: registers and the logic that feeds them
# A gate that reaches several units is split evenly between them.
set unit_registers {}
set unit_register_power {}
foreach name [array names register_unit] {
  set unit $register_unit($name)
  lassign [lrange $power($name) 1 end] internal switching leakage total
  dict incr unit_registers $unit
  dict set unit_register_power $unit [expr {([dict exists $unit_register_power $unit] ? [dict get $unit_register_power $unit] : 0.0) + $total}]
}
set units {}
foreach key [array names rows] {
  if {[lindex $key 0] eq "logic by unit"} {
    lappend units [lindex $key 1]
  }
}
lappend units {*}[dict keys $unit_registers]
set unit_format "%-28s %9s %12s %11s %9s %9s %9s %9s"
puts $fd [format $unit_format unit registers register_mw logic_cells logic_mw unit_mw tie_cells diodes]
set unit_lines {}
foreach unit [lsort -unique $units] {
  set register_count [expr {[dict exists $unit_registers $unit] ? [dict get $unit_registers $unit] : 0}]
  set register_power [expr {[dict exists $unit_register_power $unit] ? [dict get $unit_register_power $unit] : 0.0}]
  set key [list "logic by unit" $unit]
  set logic_count [expr {[info exists rows($key)] ? [lindex $rows($key) 0] : 0}]
  set logic_power [expr {[info exists rows($key)] ? [lindex $rows($key) 4] : 0.0}]
  set ties [expr {[dict exists $unit_ties $unit] ? [dict get $unit_ties $unit] : 0}]
  set diodes [expr {[dict exists $unit_diodes $unit] ? [dict get $unit_diodes $unit] : 0}]
  lappend unit_lines [list [expr {$register_power + $logic_power}] [format $unit_format $unit $register_count [mw $register_power] \
    [format %.0f $logic_count] [mw $logic_power] [mw [expr {$register_power + $logic_power}]] [format %.0f $ties] [format %.0f $diodes]]]
}
foreach line [lsort -real -decreasing -index 0 [lsort -index 1 $unit_lines]] {
  puts $fd [lindex $line 1]
}
puts $fd ""

# Tree cells by master, and stages from the port to the registers
set cell_format "%-52s %-16s %6s %10s"
puts $fd [format $cell_format "clock tree" cell count total_mw]
set tree_cells {}
set tree_cell_power {}
foreach name [array names tree_sub] {
  set key [list $tree_sub($name) [[$inst_of($name) getMaster] getName]]
  dict incr tree_cells $key
  dict set tree_cell_power $key [expr {([dict exists $tree_cell_power $key] ? [dict get $tree_cell_power $key] : 0.0) + [lindex $power($name) 4]}]
}
foreach key [lsort [dict keys $tree_cells]] {
  puts $fd [format $cell_format [lindex $key 0] [lindex $key 1] [dict get $tree_cells $key] [mw [dict get $tree_cell_power $key]]]
}
puts $fd ""

# Tree cells by the clock gate above them
set domain_format "%-8s %-48s %8s %10s"
puts $fd [format $domain_format port "clock gate above" buffers total_mw]
set domains {}
foreach name [array names tree_sub] {
  set source $clock_memo([[[$inst_of($name) getFirstOutput] getNet] getId])
  set key [list [lindex $source 0] [expr {[lindex $source 1] eq "" ? "(none)" : [lindex $source 1]}]]
  dict lappend domains $key [lindex $power($name) 4]
}
foreach key [lsort [dict keys $domains]] {
  set list [dict get $domains $key]
  puts $fd [format $domain_format {*}$key [llength $list] [mw [tcl::mathop::+ {*}$list]]]
}
puts $fd ""
set stage_format "%-8s %-22s %9s %12s %11s %16s"
puts $fd [format $stage_format port sinks count mean_buffers max_buffers mean_delay_cells]
set sink_stages {}
foreach record $sink_records {
  lassign $record name pin source
  lassign $source port gate stages delays
  set sink_kind [expr {[info exists partition_power([[$inst_of($name) getMaster] getName])] ? "partitions" : [kind_of $inst_of($name)]}]
  if {$sink_kind eq "block"} {
    set sink_kind SRAMs/$pin
  } elseif {$sink_kind eq "sequential"} {
    set sink_kind [expr {[info exists tree_cell($name)] ? "clock gates" : "registers"}]
  }
  set key [list $port $sink_kind]
  dict lappend sink_stages $key [list $stages $delays]
}
foreach key [lsort [dict keys $sink_stages]] {
  set list [dict get $sink_stages $key]
  set count [llength $list]
  set stages [lmap item $list {lindex $item 0}]
  set delays [lmap item $list {lindex $item 1}]
  set port [lindex $key 0]
  puts $fd [format $stage_format [expr {$port eq "" ? "(none)" : $port}] [lindex $key 1] $count \
    [format %.1f [expr {[tcl::mathop::+ {*}$stages] / double($count)}]] [tcl::mathfunc::max {*}$stages] \
    [format %.1f [expr {[tcl::mathop::+ {*}$delays] / double($count)}]]]
}
puts $fd ""

# Sign-off's own groups, for comparison
foreach key {clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw internal_power_mw switching_power_mw leakage_power_mw} {
  if {[dict exists $report figures $key]} {
    puts $fd [format "signoff %-24s %10.3f" $key [dict get $report figures $key]]
  }
}
puts $fd ""
puts $fd "logic cells that reach no register, clock gate, macro or output port: [llength $unreached] [lrange $unreached 0 9]"
puts $fd "buffers and inverters outside the tree from synthesis, counted as logic: [llength $synthesis_buffers] [lrange $synthesis_buffers 0 9]"
puts $fd "cells on nets of type CLOCK that the trace does not reach: $typed_only [lrange $typed_only_names 0 9]"
set builder_leaves 0
set leaf_named 0
foreach name [array names leaf] {
  if {$tree_sub($name) eq "tree builder, leaf buffers"} {
    incr builder_leaves
    incr leaf_named [string match clkbuf_leaf_* $name]
  }
}
puts $fd "tree builder's leaf buffers named clkbuf_leaf_*: $leaf_named of $builder_leaves"
puts $fd "flow clock cells of no known name: [llength $other_flow_clock] [lrange $other_flow_clock 0 9]"
puts $fd "tool cells on the tree not named by the tree builder: [llength $other_tool_clock] [lrange $other_tool_clock 0 9]"
puts $fd "nets on combinational loops met in the forward trace: $loops"
close $fd

# Ten cells of most power in each class
set fd [open $out_dir/top_cells.txt w]
set top_format "%-16s %-48s %-34s %-44s %10s %10s %10s"
puts $fd [format $top_format class instance cell "subclass or unit" internal_uw switching_uw total_uw]
foreach class $class_order {
  if {![info exists members($class)]} {
    continue
  }
  foreach member [lrange [lsort -real -decreasing -index 0 $members($class)] 0 9] {
    lassign $member total internal switching name sub
    puts $fd [format $top_format $class $name [[$inst_of($name) getMaster] getName] $sub \
      [format %.2f [expr {$internal * 1e6}]] [format %.2f [expr {$switching * 1e6}]] [format %.2f [expr {$total * 1e6}]]]
  }
}
close $fd

# Activity of the registers and the clock gates
# Sign-off's activity file names pins as INST.PIN with densities in
# transitions per second. A register's cycle is that of its root port, whose
# clock makes two transitions a cycle.
namespace eval ::so {}
if {[catch {source $activity_file} message]} {
  fail "$activity_file not read: $message"
}
proc density {pin} {
  if {![info exists ::so::activity($pin)]} {
    fail "no activity for $pin in $::activity_file"
  }
  return [lindex $::so::activity($pin) 0]
}
proc duty {pin} {
  density $pin
  return [lindex $::so::activity($pin) 1]
}
set groups {}
set gate_registers {}
foreach name [array names register_unit] {
  set master_name [[$inst_of($name) getMaster] getName]
  lassign $clock_sink($name) port gate
  if {$port eq ""} {
    fail "register $name has no clock port behind its clock pin"
  }
  set free [density $port]
  regsub -all {\[[0-9]+\]} $name "" group
  set key [list $group $port]
  dict lappend groups $key [list [expr {2.0 * [density $name.$output_of($master_name)] / $free}] \
    [expr {[density $name.$clock_of($master_name)] / $free}] [lindex $power($name) 4]]
  if {$gate ne ""} {
    dict incr gate_registers $gate
  }
}
# Registers that hold their value in the workload
set hold_limit 0.02
set held_count 0
set held_power 0.0
set held_free_count 0
set held_free_power 0.0
dict for {key list} $groups {
  foreach item $list {
    lassign $item q clock total
    if {$q >= $hold_limit} {
      continue
    }
    incr held_count
    set held_power [expr {$held_power + $total}]
    if {$clock > 0.99} {
      incr held_free_count
      set held_free_power [expr {$held_free_power + $total}]
    }
  }
}

set fd [open $out_dir/registers.txt w]
set group_format "%-64s %-5s %9s %14s %16s %10s"
puts $fd [format $group_format group clock registers q_per_cycle clock_relative total_mw]
set group_lines {}
foreach key [dict keys $groups] {
  set list [dict get $groups $key]
  set count [llength $list]
  set q_sum 0.0
  set clock_sum 0.0
  set power_sum 0.0
  foreach item $list {
    lassign $item q clock total
    set q_sum [expr {$q_sum + $q}]
    set clock_sum [expr {$clock_sum + $clock}]
    set power_sum [expr {$power_sum + $total}]
  }
  lappend group_lines [list $count [format $group_format {*}$key $count [format %.4f [expr {$q_sum / $count}]] \
    [format %.3f [expr {$clock_sum / $count}]] [mw $power_sum]]]
}
foreach line [lsort -integer -decreasing -index 0 [lsort -index 1 $group_lines]] {
  puts $fd [lindex $line 1]
}
puts $fd ""
puts $fd [format "registers whose Q toggles less than %.2f a cycle: %d, %s mW, of them clocked at the free clock's rate: %d, %s mW" \
  $hold_limit $held_count [mw $held_power] $held_free_count [mw $held_free_power]]
puts $fd ""
set gate_format "%-48s %-16s %-5s %9s %-24s %18s %10s"
puts $fd [format $gate_format "clock gate" cell clock registers input_duty clock_out_relative total_uw]
foreach name [lsort [array names tree_cell]] {
  set inst $inst_of($name)
  if {[kind_of $inst] ne "sequential"} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set port $tree_cell($name)
  set enable ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && [$mterm getSigType] ne "CLOCK"} {
      lappend enable [$mterm getName]
    }
  }
  set enable_duty [join [lmap pin $enable {format "%s %.3f" $pin [duty $name.$pin]}] ", "]
  set relative [expr {[density $name.$output_of($master_name)] / [density $name.$clock_of($master_name)]}]
  set count [expr {[dict exists $gate_registers $name] ? [dict get $gate_registers $name] : 0}]
  puts $fd [format $gate_format $name $master_name $port $count $enable_duty [format %.3f $relative] \
    [format %.2f [expr {[lindex $power($name) 4] * 1e6}]]]
}
close $fd

puts "power_classes: PASS $level, tables in $out_dir"
