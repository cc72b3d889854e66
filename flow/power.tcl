# Power estimate of a stage on the workload's activity
# POWER_DB        database of the stage
# POWER_ACTIVITY  pin activity that sign-off simulated on the workload
# POWER_SPEF      extracted parasitics, else the placement's estimate
# POWER_OUT       per-instance table, in sign-off's columns

source flow/common.tcl

# Sign-off takes power at the typical corner in function mode.
set flow_corners {typ}
read_db $::env(POWER_DB)
read_libraries
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  estimate_parasitics -placement
}

# Activity
# Registers, ports and macro pins keep their names from one build to the
# next. Cells added by the tree and by repair take the timer's propagated
# activity, except below a clock gate, where the timer would count the full
# clock: there each tree pin takes the activity of the gate's output.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set db_block [ord::get_db_block]
set gated_pins 0
proc gated_branch {net density duty} {
  global gated_pins
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$master isSequential] || [$master isBlock]} {
      set name [string map {\\ {} / .} [get_full_name $pin]]
      if {![info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin $density $duty
        incr gated_pins
      }
      continue
    }
    sta::set_power_pin_activity $pin $density $duty
    incr gated_pins
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        sta::set_power_pin_activity [get_pins [$inst getName]/[[$output getMTerm] getName]] $density $duty
        gated_branch [$output getNet] $density $duty
      }
    }
  }
}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]].GCLK
  if {![info exists ::so::activity($name)]} {
    error "power: no activity for $name in $::env(POWER_ACTIVITY)"
  }
  lassign $::so::activity($name) density duty
  gated_branch [[$inst findITerm GCLK] getNet] $density $duty
}
puts "power: $gated_pins pins below clock gates take the gate's activity"

# Totals and each instance
report_power
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
