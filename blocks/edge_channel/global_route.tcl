# edge_channel before global routing: antenna diodes at the tables' inputs
#
# The tables' LEF views carry no antenna area that the router's check can
# weigh against the wire a net brings to the pin, and it counts a gate as
# discharged by the net's driver when only a higher metal joins the two. The
# kit's stricter antenna deck does not: in the final run of release 1.0 two
# nets into the 256x64 table reached its gates with a cumulative Metal4 ratio
# of 249 and 244 (limit 200). Each table input that a cell of the partition
# drives therefore gets a diode of its own, in the first row outside the
# table's halo, level with the pin. Inputs held by a tie cell run a few
# microns on low metal and get none. The clock pin gets one too: the macro's
# own clock wiring takes its gate close to the limit, and a final run of
# release 1.3's RTL read a ratio of 241 there with the tree's last buffer
# 20 um from the pin.

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_cell]
if {$diode_master eq "NULL"} {
  error "flow: no master $antenna_cell for the table-input diodes"
}
# Clear of the table's halo (setup.tcl) by a micron; detailed placement then
# takes each diode to the nearest free site.
set diode_offset [expr {round(($table_halo + 1.0) * $dbu)}]
set table_diodes 0
set tied_inputs 0
set diode_index 0
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [[[$other getInst] getMaster] getName]
      }
    }
    if {[llength $drivers] == 1 && [string match *tie* [lindex $drivers 0]]} {
      incr tied_inputs
      continue
    }
    # Outside the table edge nearest the pin
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list \
      [list west [expr {$x - [$box xMin]}]] [list east [expr {[$box xMax] - $x}]] \
      [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]]]
    set edge [lindex [lsort -integer -index 1 $distances] 0 0]
    switch $edge {
      west  { set x [expr {[$box xMin] - $diode_offset}] }
      east  { set x [expr {[$box xMax] + $diode_offset}] }
      south { set y [expr {[$box yMin] - $diode_offset}] }
      north { set y [expr {[$box yMax] + $diode_offset}] }
    }
    set diode [odb::dbInst_create $db_block $diode_master table_diode_$diode_index]
    incr diode_index
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr table_diodes
  }
}
puts "flow: $table_diodes diodes at table inputs, clock pins included, $tied_inputs tied inputs left out"
if {$table_diodes == 0} {
  error "flow: no table input got a diode"
}
detailed_placement
global_connect
check_placement -verbose
