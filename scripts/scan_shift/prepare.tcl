# Netlist, chain table and probes for the scan shift simulation of one block

package require json

set block $::env(BLOCK)
set db_file $::env(SCAN_DB)
set report_file $::env(SCAN_REPORT)
set out_dir $::env(SCAN_OUT)
set chain_limit 1000
source flow/kit/kit.tcl

proc fail {message} {
  puts "scan_shift: FAIL ($message)"
  exit 1
}

proc read_json {file} {
  set fd [open $file]
  set data [json::json2dict [read $fd]]
  close $fd
  return $data
}

# Chain report: a comment, the header, then one flop a line
proc read_chains {report_file} {
  set fd [open $report_file]
  set lines [split [string trimright [read $fd] \n] \n]
  close $fd
  set chains {}
  set line_number 0
  foreach line $lines {
    incr line_number
    if {[string match "#*" $line] || $line eq "chain position flop"} {
      continue
    }
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position flop]} {
      fail "$report_file line $line_number not understood: $line"
    }
    if {![dict exists $chains $chain]} {
      dict set chains $chain {}
    }
    if {[llength [dict get $chains $chain]] != $position} {
      fail "$report_file line $line_number: chain $chain position $position out of order"
    }
    dict lappend chains $chain $flop
  }
  return $chains
}

# Every flop a scan flop, in exactly one chain
proc check_chain_flops {chains flop_cells source} {
  global scan_cells
  set seen {}
  dict for {chain flops} $chains {
    foreach flop $flops {
      if {![dict exists $flop_cells $flop]} {
        fail "chain $chain flop $flop is not a flop of $source"
      }
      set cell [dict get $flop_cells $flop]
      if {$cell ni $scan_cells} {
        fail "chain $chain flop $flop is a $cell, not a scan flop"
      }
      if {[dict exists $seen $flop]} {
        fail "flop $flop is in chain [dict get $seen $flop] and chain $chain"
      }
      dict set seen $flop $chain
    }
  }
  if {[dict size $seen] != [dict size $flop_cells]} {
    fail "[dict size $flop_cells] flops in $source, [dict size $seen] in the chains"
  }
  return [dict size $seen]
}

# Database, the slow corner and the shift constraints
read_db $db_file
foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_sdc constraints/$block/shift.sdc
set db_block [ord::get_db_block]
set design [read_json designs/$block.json]

# Flops of the netlist, by name without escapes
set netlist_flops {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master getName] ne $clock_gate_cell} {
    dict set netlist_flops [string map {\\ {}} [$inst getName]] $inst
  }
}

set chains [read_chains $report_file]

# Clocks in shift mode, each on one port
set clocks {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || [get_ports -quiet [get_full_name $sources]] eq ""} {
    fail "clock [get_name $clock] is not on exactly one port"
  }
  dict set clocks [get_name $clock] [list port [get_full_name $sources] period [get_property $clock period]]
}
set clock_names [dict keys $clocks]
set clock_of_port {}
dict for {name clock} $clocks {
  dict set clock_of_port [dict get $clock port] $name
}

# Scan nets through buffers
# A partition's scan and clock pins reach the block's ports through repeaters
# only, so the search walks through any cell with one input and stops
# everywhere else.
proc single_input {inst} {
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      lappend inputs $pin
    }
  }
  return [expr {[llength $inputs] == 1}]
}

proc driving_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![single_input [$driver getInst]]} {
      return ""
    }
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return ""
}

proc driven_ports {iterm} {
  set ports {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [single_input $inst] && ![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $ports
}

# Partitions
# A block instance with scan ports is a partition. Its chains are simulated in
# its own routed netlist and checked against its own chain report, from the
# same build folder.
set partitions {}
set partition_chains {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm {scan_in[0]}] eq "NULL"} {
    continue
  }
  set name [$master getName]
  set instance [$inst getName]

  if {![dict exists $partitions $name]} {
    set netlist build/$name/6_final.v
    set partition_report build/$name/reports/scan_chains.txt
    if {![file exists $netlist] || ![file exists $partition_report]} {
      fail "partition $name needs $netlist and $partition_report"
    }
    if {[file mtime $netlist] < [file mtime $partition_report]} {
      fail "$netlist is older than $partition_report, so its chains may not be the reported ones"
    }
    set partition_design [read_json designs/$name.json]
    if {[llength [dict get $partition_design clocks]] != 1} {
      fail "partition $name has more than one clock"
    }

    # Flops of the partition netlist
    set flop_cells {}
    set module_found 0
    set fd [open $netlist]
    while {[gets $fd line] >= 0} {
      if {[regexp "^module $name\\s*\\(" $line]} {
        set module_found 1
      }
      if {![regexp {^\s+(\w+)\s+(\\\S+|\w+)\s+\(} $line -> cell flop]} {
        continue
      }
      set cell_master [[ord::get_db] findMaster $cell]
      if {$cell_master eq "NULL"} {
        fail "$netlist has an unknown cell $cell"
      }
      if {[$cell_master isSequential] && ![$cell_master isBlock] && $cell ne $clock_gate_cell} {
        dict set flop_cells [string map {\\ {}} $flop] $cell
      }
    }
    close $fd
    if {!$module_found} {
      fail "$netlist has no module $name"
    }

    dict set partitions $name [dict create netlist $netlist report $partition_report \
      clock_pin [dict get [lindex [dict get $partition_design clocks] 0] port] \
      flop_cells $flop_cells chains [read_chains $partition_report]]
    puts "scan_shift: partition $name from $netlist with $partition_report"
  }

  # Block chain of each partition chain
  foreach mterm [$master getMTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$mterm getName] -> partition_chain]} {
      continue
    }
    set source [driving_port [$inst findITerm "scan_in\[$partition_chain\]"]]
    set scan_out_pin [$inst findITerm "scan_out\[$partition_chain\]"]
    if {$scan_out_pin eq "NULL"} {
      fail "$instance has scan_in\[$partition_chain\] but no scan_out\[$partition_chain\]"
    }
    set sinks [driven_ports $scan_out_pin]
    if {![regexp {^scan_in\[(\d+)\]$} $source -> chain] || [llength $sinks] != 1 || [lindex $sinks 0] ne "scan_out\[$chain\]"} {
      fail "$instance chain $partition_chain runs from '$source' to '[join $sinks {, }]'"
    }
    if {[dict exists $partition_chains $chain]} {
      fail "chain $chain runs through two partition chains"
    }
    dict set partition_chains $chain [list $instance $name $partition_chain]
  }
}

# Test case hook: may edit the database or the chains read from the reports
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  puts "scan_shift: case $::env(SCAN_CASE)"
  source $::env(SCAN_CASE)
}

# One chain for each scan_in bit, numbered from 0
# A chain is either the block's own, in its report, or a partition's.
set chain_count 0
foreach bterm [$db_block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    incr chain_count
  }
}
if {$chain_count == 0} {
  fail "$block has no scan_in port"
}
dict for {chain flops} $chains {
  if {$chain >= $chain_count} {
    fail "$report_file has chain $chain, but $block has $chain_count scan_in bits"
  }
  if {[dict exists $partition_chains $chain]} {
    fail "chain $chain is in $report_file and also runs through [lindex [dict get $partition_chains $chain] 0]"
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain] && ![dict exists $partition_chains $chain]} {
    fail "no chain $chain in $report_file or in a partition"
  }
}

# Flops of the block and of each partition
set own_cells {}
dict for {flop inst} $netlist_flops {
  dict set own_cells $flop [[$inst getMaster] getName]
}
set own_flop_count [check_chain_flops $chains $own_cells $db_file]
dict for {name partition} $partitions {
  set count [check_chain_flops [dict get $partition chains] [dict get $partition flop_cells] [dict get $partition netlist]]
  puts "scan_shift: partition $name, $count flops in [dict size [dict get $partition chains]] chains"
}

# Length limit and clock domains
# A partition chain takes the clock that reaches the partition's clock pin.
set flop_clocks {}
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -clock $clock] {
    dict lappend flop_clocks [string map {\\ {}} [get_full_name $cell]] [get_name $clock]
  }
}
set failures 0
set chain_clocks {}
set chain_flops {}
set chain_probes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set domains {}
  set probes {}
  if {[dict exists $chains $chain]} {
    set flops [dict get $chains $chain]
    set where ""
    foreach flop $flops {
      lappend probes "\\$flop "
      if {![dict exists $flop_clocks $flop]} {
        puts "scan_shift: chain $chain flop $flop has no clock in shift mode"
        incr failures
        continue
      }
      foreach clock [dict get $flop_clocks $flop] {
        dict set domains $clock 1
      }
    }
  } else {
    lassign [dict get $partition_chains $chain] instance name partition_chain
    set partition [dict get $partitions $name]
    if {![dict exists $partition chains $partition_chain]} {
      fail "no chain $partition_chain in [dict get $partition report]"
    }
    set flops [dict get $partition chains $partition_chain]
    set where ", $instance chain $partition_chain"
    foreach flop $flops {
      lappend probes "\\$instance .\\$flop "
    }
    set clock_port [driving_port [[$db_block findInst $instance] findITerm [dict get $partition clock_pin]]]
    if {[dict exists $clock_of_port $clock_port]} {
      dict set domains [dict get $clock_of_port $clock_port] 1
    } else {
      puts "scan_shift: chain $chain, $instance has no clock in shift mode"
      incr failures
    }
  }
  set length [llength $flops]
  puts "scan_shift: chain $chain, $length flops, clock [join [dict keys $domains] {, }]$where"
  if {$length > $chain_limit} {
    puts "scan_shift: chain $chain has $length flops, more than $chain_limit"
    incr failures
  }
  if {[dict size $domains] != 1} {
    puts "scan_shift: chain $chain spans [dict size $domains] clock domains"
    incr failures
  }
  lappend chain_clocks [lsearch $clock_names [lindex [dict keys $domains] 0]]
  lappend chain_flops $length
  lappend chain_probes $probes
}
if {$failures > 0} {
  fail "$failures chain faults in the reports"
}

# Netlists for the simulation
write_verilog -remove_cells $fill_cells $out_dir/$block.v
set fd [open $out_dir/partitions.txt w]
dict for {name partition} $partitions {
  puts $fd [dict get $partition netlist]
}
close $fd

# Chain and clock table
# Each further clock lags the one before by a quarter of its period, so that a
# flop on the wrong clock breaks its chain in the simulation.
set firsts {}
set total 0
foreach length $chain_flops {
  lappend firsts $total
  incr total $length
}
set periods {}
set delays {}
set index 0
dict for {name clock} $clocks {
  lappend periods [dict get $clock period]
  lappend delays [expr {$index * [dict get $clock period] / 4.0}]
  puts [format "scan_shift: clock %s on port %s, period %g ns, %g ns late" $name [dict get $clock port] \
    [dict get $clock period] [lindex $delays end]]
  incr index
}

set fd [open $out_dir/chains.svh w]
puts $fd "// Generated by scripts/scan_shift/prepare.tcl from $report_file"
puts $fd "localparam int CHAINS = $chain_count;"
puts $fd "localparam int FLOPS = $total;"
puts $fd "localparam int CLOCKS = [dict size $clocks];"
# Icarus has no unpacked array parameters, so the tables are functions.
foreach {function type values} [list chain_length int $chain_flops chain_first int $firsts \
                                  chain_clock int $chain_clocks clock_period real $periods clock_delay real $delays] {
  puts $fd "function automatic $type $function\(int index\);"
  puts $fd "  case (index)"
  set index 0
  foreach value $values {
    puts $fd "    $index: return $value;"
    incr index
  }
  puts $fd "    default: return -1;"
  puts $fd "  endcase"
  puts $fd "endfunction"
}
puts $fd "localparam int LONGEST = [tcl::mathfunc::max {*}$chain_flops];"
close $fd

# Bench include: the block's ports in shift mode and one probe a flop.
# Each clock port follows its own shift clock, resets are held off, and every
# input that shift doesn't use is X.
set reset_values {}
set resets [list [dict get $design reset]]
if {[dict exists $design more_resets]} {
  lappend resets {*}[dict get $design more_resets]
}
foreach reset $resets {
  dict set reset_values [dict get $reset port] [expr {[dict get $reset active] eq "low" ? "1'b1" : "1'b0"}]
}

set ports {}
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set index -1
  regexp {^(\w+)\[(\d+)\]$} $name -> name index
  if {![dict exists $ports $name]} {
    dict set ports $name [list width 0 bus 0 direction [$bterm getIoType]]
  }
  if {$index >= 0} {
    dict set ports $name bus 1
  }
  dict set ports $name width [expr {max([dict get $ports $name width], $index + 1)}]
}
if {![dict exists $ports scan_out] || [dict get $ports scan_out width] != $chain_count} {
  fail "$block has no scan_out bit for each of its $chain_count chains"
}

set fd [open $out_dir/bench.svh w]
puts $fd "// Generated by scripts/scan_shift/prepare.tcl from $db_file and $report_file"
set connections {}
dict for {name info} $ports {
  set range [expr {[dict get $info bus] ? "\[[expr {[dict get $info width] - 1}]:0\] " : ""}]
  if {[dict get $info direction] ne "INPUT"} {
    set value ""
  } elseif {[dict exists $clock_of_port $name]} {
    set value " = shift_clocks\[[lsearch $clock_names [dict get $clock_of_port $name]]\]"
  } elseif {[dict exists $reset_values $name]} {
    set value " = [dict get $reset_values $name]"
  } elseif {$name in {scan_en scan_mode}} {
    set value " = 1'b1"
  } elseif {$name eq "scan_in"} {
    set value " = scan_in_bits"
  } else {
    set value " = 'x"
  }
  puts $fd "wire $range$name$value;"
  lappend connections "  .$name\($name\)"
}
puts $fd "$block dut (\n[join $connections ,\n]\n);"

puts $fd "wire \[FLOPS-1:0\] flop_q;"
set index 0
foreach probes $chain_probes {
  foreach probe $probes {
    puts $fd "assign flop_q\[$index\] = dut.$probe.Q;"
    incr index
  }
}
close $fd

puts "scan_shift: $total flops in $chain_count chains, netlist $out_dir/$block.v"
