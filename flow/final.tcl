# Final database, DEF and netlist, then timing on extracted wires

source flow/common.tcl
load_stage $build_dir/5_3_eco.odb

# Written before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# Extraction with the kit's rules, the one result read at both corners
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

stage_reports 6_final
report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner fast -format full_clock_expanded \
  -digits 3 > $build_dir/reports/6_final_hold.txt
set report $build_dir/reports/6_final_clock.txt
set fd [open $report w]
close $fd
foreach corner $flow_corners {
  report_clock_latency -scenes $corner >> $report
}

# Picture of the routing, with the top supply straps left out
if {[gui::enabled]} {
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopVia1" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 900 $build_dir/reports/6_final.png
}
