# baobab_tg floorplan: outline, partitions, FIFO macros, pins and power grid

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Partitions and FIFO macros by master
set partitions {}
set fifo_macros {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $hardened_blocks} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend fifo_macros $inst
  }
}
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap item [lsort -dictionary -index 0 $named] {lindex $item 1}]
}
set partitions [by_name $partitions]
set fifo_macros [by_name $fifo_macros]
if {[llength $partitions] == 0 || [llength $fifo_macros] < 2} {
  error "floorplan: found [llength $partitions] partitions and [llength $fifo_macros] FIFO macros"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set fifo_master [[lindex $fifo_macros 0] getMaster]
set fifo_width [microns [$fifo_master getWidth]]
set fifo_height [microns [$fifo_master getHeight]]

# Outline
# Channels stay on the track pitch, so that every partition keeps its pins on
# the top's Metal4 tracks.
lassign $core_box core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set channel [snap_down $partition_channel $track_pitch_x]
set partition_count [llength $partitions]
set row_width [expr {$partition_count * $partition_width + ($partition_count - 1) * $channel}]
if {$row_width > $core_width} {
  error [format "floorplan: the partition row needs %.2f um, more than the frozen core's width of %.2f um" \
    $row_width $core_width]
}

# The top's own logic goes in the band between the partitions and the FIFO row.
set logic_area 0.0
set block_area 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
set partition_top [expr {$partition_offset + $partition_height}]
set fifo_y [snap_down [expr {$core_ury - $fifo_height}] $track_pitch_y]
set band_height [expr {$fifo_y - $partition_top}]
set band_fill [expr {$logic_area / ($core_width * $band_height)}]
set utilisation [expr {($logic_area + $block_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, partitions and macros %.0f um2, utilisation %.3f, core %.2f x %.2f um, die %.2f x %.2f um" \
  $logic_area $block_area $utilisation $core_width $core_height $die_width $die_height]
puts [format "floorplan: band %.2f um high, cells over the band %.3f" $band_height $band_fill]
if {$band_fill > $band_utilisation} {
  error [format "floorplan: cells %.0f um2 fill %.3f of the band of %.2f x %.2f um in the frozen core, over the limit of %.2f" \
    $logic_area $band_fill $core_width $band_height $band_utilisation]
}

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $flow_dir/kit/tracks.tcl

# initialize_floorplan fits the core to whole sites and rows, so a frozen
# core off that grid would come out smaller than stated.
set core [$db_block getCoreArea]
set actual_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.3f [microns $value]}]
set frozen_box [lmap value $core_box {format %.3f $value}]
if {$actual_box ne $frozen_box} {
  error "floorplan: core ($actual_box) um is not the frozen core ($frozen_box) um"
}

proc place_block {inst orient x y} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s in %s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] \
    [[$inst getMaster] getName] $orient [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# Partition row on the south edge, centred
set row_west [snap_down [expr {($die_width - $row_width) / 2}] $track_pitch_x]
set x $row_west
foreach inst $partitions {
  place_block $inst R0 $x $partition_offset
  set x [expr {$x + $partition_width + $channel}]
}
puts [format "floorplan: %d partitions %.2f x %.2f um, channels %.2f um, west and east margins %.2f and %.2f um" \
  $partition_count $partition_width $partition_height $channel $row_west \
  [expr {$die_width - $row_west - $row_width}]]

# FIFO row on the north edge, pins facing the band
# The macros stand flush with the core's west, north and east edges, and the
# two equal gaps between them take the vector pins.
set signal_low 0.0
set signal_high 0.0
foreach mterm [$fifo_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] <= [$fifo_master getHeight] / 2} {
        set signal_low [expr {$signal_low + 1}]
      } else {
        set signal_high [expr {$signal_high + 1}]
      }
    }
  }
}
if {$signal_high > 0 && $signal_low > 0} {
  error "floorplan: [$fifo_master getName] has signal pins on both its north and south halves"
}
set fifo_orient [expr {$signal_low > 0 ? "R0" : "MX"}]
set fifo_count [llength $fifo_macros]
set fifo_gap [expr {($core_urx - $core_llx - $fifo_count * $fifo_width) / ($fifo_count - 1)}]
set gaps {}
set index 0
foreach inst $fifo_macros {
  set x [snap_down [expr {$core_llx + $index * ($fifo_width + $fifo_gap)}] $track_pitch_x]
  if {$index == $fifo_count - 1} {
    set x [snap_down [expr {$core_urx - $fifo_width}] $track_pitch_x]
  }
  place_block $inst $fifo_orient $x $fifo_y
  if {$index > 0} {
    lappend gaps [list $previous_east $x]
  }
  set previous_east [expr {$x + $fifo_width}]
  incr index
}
puts [format "floorplan: FIFO macros in %s, gaps of %.2f um, band from %.2f to %.2f um" \
  $fifo_orient $fifo_gap $partition_top $fifo_y]

# Rows
# The halo keeps the rows clear of macro and partition edges. Rows are kept
# in the band, the FIFO gaps and the strip under the partitions, where the
# edge outputs' port buffers stand; the channels and the side strips carry no
# logic of the top.
set block_halo 6.0
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo
set band_floor [expr {round(($partition_top + $block_halo) * $dbu)}]
set strip_ceiling [expr {round(($partition_offset - $block_halo) * $dbu)}]
set removed 0
set strip_rows 0
foreach row [$db_block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_ceiling} {
    incr strip_rows
  } elseif {[$box yMin] < $band_floor} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: $removed rows beside the partitions removed, $strip_rows row pieces kept under them"
if {$strip_rows == 0} {
  error "floorplan: no rows under the partitions for the edge outputs' port buffers"
}

# Pins
# Bits in index order, sorted by name (the port objects themselves sort by
# handle)
proc port_bits {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
set vertical_pin_layer Metal4
set vertical_pin_size {0.30 1.00}
set horizontal_pin_layer Metal3
set horizontal_pin_size {1.00 0.30}
set group_gap 4

# Groups of pins spread evenly along one stretch of an edge
proc place_groups {groups edge low high} {
  global die_width die_height track_pitch_x track_pitch_y group_gap
  global vertical_pin_layer vertical_pin_size horizontal_pin_layer horizontal_pin_size
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set slots [expr {$count + $group_gap * ([llength $groups] - 1)}]
  set pitch [expr {($high - $low) / ($slots + 1)}]
  set slot 1
  foreach group $groups {
    foreach pin $group {
      set position [expr {$low + $slot * $pitch}]
      switch $edge {
        north {
          set location [list [expr {round($position / $track_pitch_x) * $track_pitch_x}] [expr {$die_height - 0.5}]]
          place_pin -pin_name $pin -layer $vertical_pin_layer -location $location -pin_size $vertical_pin_size
        }
        west {
          set location [list 0.5 [expr {round($position / $track_pitch_y) * $track_pitch_y}]]
          place_pin -pin_name $pin -layer $horizontal_pin_layer -location $location -pin_size $horizontal_pin_size
        }
        east {
          set location [list [expr {$die_width - 0.5}] [expr {round($position / $track_pitch_y) * $track_pitch_y}]]
          place_pin -pin_name $pin -layer $horizontal_pin_layer -location $location -pin_size $horizontal_pin_size
        }
      }
      incr slot
    }
    incr slot $group_gap
  }
  return [format "%.2f" $pitch]
}

# Vector stream in the two gaps, one half of the data in each
# clk, rst_n and the scan controls reach every partition and the whole band,
# so they take the west end of the east gap. That spot lies nearest the
# middle of the partitions' pins, which the middle FIFO covers, and it puts
# the word reset synchronizer near the middle of the tree it drives.
set vector_data [port_bits vec_data*]
set half [expr {[llength $vector_data] / 2}]
lassign [lindex $gaps 0] low high
set pitch [place_groups [list [lrange $vector_data 0 [expr {$half - 1}]]] north \
  [expr {$low + $block_halo}] [expr {$high - $block_halo}]]
puts "floorplan: west gap pins at $pitch um"
lassign [lindex $gaps end] low high
set east_gap_groups [list \
  [port_bits clk] \
  [concat [port_bits rst_n] [port_bits scan_en] [port_bits scan_mode]] \
  [concat [port_bits vec_valid] [port_bits vec_ready]] \
  [lrange $vector_data $half end]]
set pitch [place_groups $east_gap_groups north [expr {$low + $block_halo}] [expr {$high - $block_halo}]]
puts "floorplan: east gap pins at $pitch um"

# APB on the west edge of the band
set band_low [expr {$partition_top + $block_halo}]
set band_high [expr {$fifo_y - $block_halo}]
set west_groups [list \
  [concat [port_bits pclk] [port_bits presetn]] \
  [concat [port_bits apb_psel] [port_bits apb_penable] [port_bits apb_pwrite] [port_bits apb_paddr*]] \
  [port_bits apb_pwdata*] \
  [concat [port_bits apb_prdata*] [port_bits apb_pready] [port_bits apb_pslverr] [port_bits apb_irq]]]
set pitch [place_groups $west_groups west $band_low $band_high]
puts "floorplan: west pins at $pitch um"

# Chain ends on the east edge of the band, the end farthest from the APB
# slave and clear of the vector and edge pins. The chains shift at 40 ns,
# so the long wires to the western partitions cost no function timing.
set east_groups [list [port_bits scan_in*] [port_bits scan_out*]]
set pitch [place_groups $east_groups east $band_low $band_high]
puts "floorplan: east pins at $pitch um"

# Edge outputs on the south edge, each straight under the partition pin
# that drives it. The partition's output register drives the port through a
# port buffer in the rows of the strip below the partition.
set south_count 0
foreach inst $partitions {
  set south [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] != $south} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name [$bterm getName] -layer $vertical_pin_layer -location [list $x 0.5] -pin_size $vertical_pin_size
      incr south_count
    }
  }
}
puts "floorplan: $south_count edge pins under the partitions"

# Every port placed
set unplaced {}
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] ports without a place: [lrange $unplaced 0 9]"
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

# Rails on Metal1, a TopMetal1 and TopMetal2 mesh, TopMetal2 as the supply
# pins. The rails stack straight up to TopMetal1.
set strap_top1_width 4.00
set strap_top2_width 6.00
set strap_pitch 50.40
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
# The TopMetal1 straps stand in pairs, one pair centred in every channel
# between partitions, so that each TopMetal2 strap joins the band's grid on
# the top's own metal. The partitions' pins do not count as a connection, and
# the straps of an even pattern land in a channel only by chance (a partition
# 2.4 um wider left the whole VSS grid apart from the strip's).
set partition_pitch [expr {$partition_width + $channel}]
set strap_top1_pitch [expr {round($partition_pitch / round($partition_pitch / $strap_pitch) / 0.005) * 0.005}]
set strap_top1_spacing 4.00
set channel_centre [expr {$row_west + $partition_width + $channel / 2}]
set strap_top1_offset [expr {fmod($channel_centre - $strap_top1_width - $strap_top1_spacing / 2 - $core_llx, \
  $strap_top1_pitch)}]
set strap_top1_offset [expr {round($strap_top1_offset / 0.005) * 0.005}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_top1_width -pitch $strap_top1_pitch \
  -offset $strap_top1_offset -spacing $strap_top1_spacing
puts [format "floorplan: TopMetal1 strap pairs every %.3f um from %.3f um, one in each channel" \
  $strap_top1_pitch $strap_top1_offset]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_top2_width -pitch $strap_pitch \
  -offset 12.60 -spacing [expr {$strap_pitch / 2 - $strap_top2_width}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -macro -name partition_grid -cells [lsort -unique [lmap inst $partitions {[$inst getMaster] getName}]] \
  -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

# FIFO macros: their VDD!, VDDARRAY! and VSS! bars run upright on Metal4, so
# a local Metal5 grid crosses them and meets the TopMetal1 straps above.
set strap5_width 2.00
set strap5_pitch [expr {4 * $row_height}]
define_pdn_grid -macro -name fifo_grid -cells [list [$fifo_master getName]] -grid_over_pg_pins \
  -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_stripe -grid fifo_grid -layer Metal5 -width $strap5_width -pitch $strap5_pitch \
  -offset 3.0 -spacing [expr {$strap5_pitch / 2 - $strap5_width}]
add_pdn_connect -grid fifo_grid -layers {Metal4 Metal5}
add_pdn_connect -grid fifo_grid -layers {Metal5 TopMetal1}
pdngen
