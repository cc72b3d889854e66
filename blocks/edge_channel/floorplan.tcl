# edge_channel floorplan: outline, tables, pins and power grid

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

# Cell and macro area of the netlist in the frozen core
set cell_area 0.0
set macro_area 0.0
set tables {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend tables $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core_box core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilisation %.3f, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $utilisation $core_width $core_height $die_width $die_height]
if {$utilisation > $core_utilisation} {
  error [format "floorplan: cells %.0f um2 and macros %.0f um2 fill %.3f of the frozen core of %.2f x %.2f um, over the limit of %.2f" \
    $cell_area $macro_area $utilisation $core_width $core_height $core_utilisation]
}

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $flow_dir/kit/tracks.tcl

# initialize_floorplan fits the core to whole sites and rows, so a frozen
# core off that grid would come out smaller than stated.
set core [$db_block getCoreArea]
set actual_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.3f [expr {$value / double($dbu)}]}]
set frozen_box [lmap value $core_box {format %.3f $value}]
if {$actual_box ne $frozen_box} {
  error "floorplan: core ($actual_box) um is not the frozen core ($frozen_box) um"
}

# Tables along the side edges, flush with the north edge, pins facing the column
# The 256x64 stands at the west in R90 and the 256x32 at the east in R270.
proc place_table {inst orient x y} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s in %s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] \
    [[$inst getMaster] getName] $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set column_west $core_llx
set column_east $core_urx
foreach inst $tables {
  set master [$inst getMaster]
  set width [expr {[$master getHeight] / double($dbu)}]
  set height [expr {[$master getWidth] / double($dbu)}]
  switch -glob [$master getName] {
    RM_IHPSG13_1P_256x64_* {
      place_table $inst R90 $core_llx [expr {$core_ury - $height}]
      set column_west [expr {$core_llx + $width + $table_halo}]
    }
    RM_IHPSG13_1P_256x32_* {
      place_table $inst R270 [expr {$core_urx - $width}] [expr {$core_ury - $height}]
      set column_east [expr {$core_urx - $width - $table_halo}]
    }
    default {
      error "floorplan: no place for macro [$inst getName] ([$master getName])"
    }
  }
}
cut_rows -halo_width_x $table_halo -halo_width_y $table_halo
puts [format "floorplan: column between the tables from %.2f to %.2f um" $column_west $column_east]

# Pins
# Inputs, status and scan on the north edge between the tables, grouped by
# interface; the edge outputs on the south edge in slot order from the west.
# Bits in index order, sorted by name (the port objects themselves sort by
# handle)
proc port_bits {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
set pin_layer Metal4
set pin_size {0.30 1.00}
set pin_y_north [expr {$die_height - 0.5}]
set pin_y_south 0.5

set north_groups [list \
  [port_bits table_*] \
  [port_bits word_*] \
  [port_bits ssc_*] \
  [port_bits ctrl_*] \
  [concat [port_bits clk] [port_bits rst_n]] \
  [port_bits status_*] \
  [port_bits scan_*]]
set north_count 0
foreach group $north_groups {
  incr north_count [llength $group]
}
set group_gap 4
set north_slots [expr {$north_count + $group_gap * ([llength $north_groups] - 1)}]
set north_pitch [expr {($column_east - $column_west) / ($north_slots + 1)}]
set slot 1
foreach group $north_groups {
  foreach pin $group {
    set x [expr {round(($column_west + $slot * $north_pitch) / $track_pitch_x) * $track_pitch_x}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $pin_y_north] -pin_size $pin_size
    incr slot
  }
  incr slot $group_gap
}

set south_pins {}
for {set k 0} {$k < 16} {incr k} {
  lappend south_pins "edge_transition\[$k\]" "edge_level\[$k\]" "edge_drive\[$k\]"
  for {set bit [expr {7 * $k}]} {$bit < 7 * $k + 7} {incr bit} {
    lappend south_pins "edge_fine_delay\[$bit\]"
  }
}
set south_pitch [expr {($core_urx - $core_llx) / ([llength $south_pins] + 1)}]
set slot 1
foreach pin $south_pins {
  set x [expr {round(($core_llx + $slot * $south_pitch) / $track_pitch_x) * $track_pitch_x}]
  place_pin -pin_name $pin -layer $pin_layer -location [list $x $pin_y_south] -pin_size $pin_size
  incr slot
}

# Power grid
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$db_block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $db_block $name]
  }
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
}
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -power -pin_pattern {^VDD!$}
add_global_connection -net VDD -power -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1, a Metal5 and TopMetal1 mesh, TopMetal1 as the supply pins
# The Metal5 straps repeat every 20 rows, half a row off the rails' grid.
# pdngen leaves rails without a way up (PDN-0179) at other offsets.
# TopMetal1 repeats every 25.2 um for each net, so that a strap of each net
# lies wholly over any 38.8 um band of a table's supply bars.
set strap5_width 1.80
set strap_top_width 4.00
set strap_top_pitch 25.20
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap5_width -pitch [expr {20 * $row_height}] \
  -offset [expr {3.5 * $row_height}] -spacing [expr {$row_height - $strap5_width}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
  -offset 6.30 -spacing [expr {$strap_top_pitch / 2 - $strap_top_width}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# Tables: once rotated, their Metal4 supply bars (VDD!, VDDARRAY!, VSS!) run
# east-west, parallel to Metal5, so the core's TopMetal1 straps cross them and
# stack down to them through Metal5.
foreach inst $tables {
  set name table_grid_[$inst getName]
  define_pdn_grid -macro -name $name -instances [$inst getName] -grid_over_pg_pins \
    -halo [list $table_halo $table_halo $table_halo $table_halo]
  add_pdn_connect -grid $name -layers {Metal4 TopMetal1}
}
pdngen
