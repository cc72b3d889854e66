# Damages a copy of the partition floorplan: the die and core take the
# outline that the floorplan derived before the outline was frozen (cells and
# macros at 56%, 1.6:1, rounded up to tracks and rows, margins of ten tracks
# and two rows), computed here for the same netlist with 5% more cell area
source flow/kit/kit.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {1.05 * $cell_area}]

set core_area [expr {($cell_area + $macro_area) / 0.56}]
set core_width [snap_up [expr {sqrt($core_area / 1.6)}] $track_pitch_x]
set core_height [snap_up [expr {$core_width * 1.6}] $row_height]
set margin_x [expr {10 * $track_pitch_x}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "bad_outline: cells %.0f um2 (5%% more), macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

proc dbu_of {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}
$block setDieArea [odb::new_Rect 0 0 [dbu_of $die_width] [dbu_of $die_height]]
$block setCoreArea [odb::new_Rect [dbu_of $margin_x] [dbu_of $margin_y] \
  [dbu_of [expr {$margin_x + $core_width}]] [dbu_of [expr {$margin_y + $core_height}]]]
write_db $::env(BAD_DB)
