# baobab_tg before global routing: antenna diodes at the partitions' edges
#
# The partition's LEF abstract carries no antenna areas, so the router's
# antenna check cannot see a top net that runs long on low metal into a gate
# inside a partition, nor a gate of the top that only the partition's driver
# discharges. Each such net gets a diode: one beside every partition input
# pin, in the band just above the partition, and one beside every gate of
# the top that a partition output drives. Clock nets are left out: the tree
# ends on short wires at the partition's pin.
#
# The FIFO macros' clock pins get a diode each as well. The macro's own clock
# wiring takes that gate close to the limit of the kit's stricter deck even on
# a short wire (ratio 232 in a final run of release 1.3's RTL).

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_cell]
if {$diode_master eq "NULL"} {
  error "flow: no master $antenna_cell for the partition-edge diodes"
}
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

set partition_diodes 0
set load_diodes 0
set skipped_clock 0
set index 0
proc place_diode {net x y} {
  global db_block diode_master index
  set diode [odb::dbInst_create $db_block $diode_master partition_diode_$index]
  incr index
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ni $hardened_blocks} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $clock_nets [$net getName]]} {
      incr skipped_clock
      continue
    }
    if {[$iterm isInputSignal]} {
      # Just outside the partition's edge nearest the pin: the north edge
      # for a pin in its upper half, else the strip below it
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] + [$pin yMax] > [$box yMin] + [$box yMax]} {
        set y [expr {[$box yMax] + 6.0 * $dbu}]
      } else {
        set y [expr {[$box yMin] - 10.0 * $dbu}]
      }
      place_diode $net $x $y
      incr partition_diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isBlock] || ![$load isInputSignal]} {
          continue
        }
        set location [$load_inst getLocation]
        place_diode $net [lindex $location 0] [lindex $location 1]
        incr load_diodes
      }
    }
  }
}
puts "flow: $partition_diodes diodes at partition inputs, $load_diodes beside gates that partitions drive,\
  $skipped_clock clock pins left out"

# FIFO macro clock pins
# A micron outside the floorplan's 6 um macro halo, level with the pin;
# detailed placement takes each diode to the nearest free site.
set clock_pin_diodes 0
set offset [expr {7.0 * $dbu}]
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $hardened_blocks} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "flow: macro [$inst getName] has no connected A_CLK"
  }
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distances [list \
    [list west [expr {$x - [$box xMin]}]] [list east [expr {[$box xMax] - $x}]] \
    [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]]]
  switch [lindex [lsort -integer -index 1 $distances] 0 0] {
    west  { set x [expr {[$box xMin] - $offset}] }
    east  { set x [expr {[$box xMax] + $offset}] }
    south { set y [expr {[$box yMin] - $offset}] }
    north { set y [expr {[$box yMax] + $offset}] }
  }
  place_diode [$iterm getNet] $x $y
  incr clock_pin_diodes
}
puts "flow: $clock_pin_diodes diodes at FIFO macro clock pins"
if {$clock_pin_diodes != 3} {
  error "flow: expected a diode at each of the three FIFO macros' clock pins"
}
detailed_placement
global_connect
check_placement -verbose
