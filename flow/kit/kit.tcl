# IHP SG13G2 kit set-up, shared by the Yosys and OpenROAD scripts

set kit_root $::env(PDK_ROOT)/ihp-sg13g2
set cell_dir $kit_root/libs.ref/sg13g2_stdcell
set sram_dir $kit_root/libs.ref/sg13g2_sram

# Views
set tech_lef $cell_dir/lef/sg13g2_tech.lef
set cell_lef $cell_dir/lef/sg13g2_stdcell.lef
set cell_gds $cell_dir/gds/sg13g2_stdcell.gds

set sram_macros {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set sram_lefs {}
set sram_gds {}
foreach macro $sram_macros {
  lappend sram_lefs $sram_dir/lef/$macro.lef
  lappend sram_gds $sram_dir/gds/$macro.gds
}

# Corners
# The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs'
# fast_1p32V_m55C Liberty, 15 degrees colder than the cells' fast corner.
set corners {slow typ fast}
set corner_cells(slow) slow_1p08V_125C
set corner_cells(typ) typ_1p20V_25C
set corner_cells(fast) fast_1p32V_m40C
set corner_srams(slow) slow_1p08V_125C
set corner_srams(typ) typ_1p20V_25C
set corner_srams(fast) fast_1p32V_m55C

# Timing views
# Sign-off times the cells with the Liberty that the flow scripts' platform
# ships with the kit (revision 0.1.3), and libs.ref holds revision 0.1.4,
# whose tables differ: one path of the top read 0.24 ns apart between the
# two. Every stage and check times the cells with sign-off's files. The
# SRAMs come from libs.ref, whose 256x64 view is the platform's with the
# output pins' max_capacitance written as a number, as sign-off reads it.
set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
proc corner_libs {corner} {
  global platform_lib_dir sram_dir sram_macros corner_cells corner_srams
  set libs [list $platform_lib_dir/sg13g2_stdcell_$corner_cells($corner).lib]
  foreach macro $sram_macros {
    lappend libs $sram_dir/lib/${macro}_$corner_srams($corner).lib
  }
  return $libs
}

# Cell lists
# Each dont-use cell has its reason on the line above it.
set dont_use_cells {}
# clock gate without test enable; every gate must take scan_en
lappend dont_use_cells sg13g2_lgcp_1
# bus keeper, no tri-state bus in the design
lappend dont_use_cells sg13g2_sighold
# instantiated by the clock-gate wrapper only, never created or resized by a tool
lappend dont_use_cells sg13g2_slgcp_1
# latches break full scan
lappend dont_use_cells sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
# tri-state drivers, no shared bus
lappend dont_use_cells sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
lappend dont_use_cells sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
# delay cells are kept for hold repair, which names them itself
lappend dont_use_cells sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# set-and-reset scan flop, no register needs both
lappend dont_use_cells sg13g2_sdfbbp_1

# Liberty's fanout limit binds tie cells and the clock tree too.
set max_fanout 8

set tie_high_cell sg13g2_tiehi
set tie_high_port L_HI
set tie_low_cell sg13g2_tielo
set tie_low_port L_LO

# Decap cells are left out of the fill because they break rule M1.b.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

set buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Clock buffers
# Chosen for power. With sg13g2_buf_16 everywhere the partition's tree took
# 27% of its power, mostly the buffers' own internal power. A leaf drives at
# most eight registers within 60 um, which sg13g2_buf_2 does at about 105 ps
# of slew at the typical corner (limit 150 ps), and sg13g2_buf_4 carries
# the trunk between repeaters 150 um apart. The flow's fanout splits and
# balance delays are sg13g2_buf_4 too.
set clock_leaf_buffer sg13g2_buf_2
set clock_buffer_cells {sg13g2_buf_2 sg13g2_buf_4}
set clock_trunk_buffer sg13g2_buf_4
set clock_root_buffer sg13g2_buf_8
set hold_buffer_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}
set antenna_cell sg13g2_antennanp
set antenna_port A
set clock_gate_cell sg13g2_slgcp_1

# Scan twins: each flop that synthesis can pick and the scan flop with the
# same function and outputs
array set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

# Placement and routing
set site CoreSite
set row_height 3.78
set signal_layers {Metal1 Metal5}
set clock_layers {Metal3 Metal5}
# The kit's tracks miss the cells' pin grid. These pitches match it.
set track_pitch_x 0.48
set track_pitch_y 0.42
set supply_voltage(slow) 1.08
set supply_voltage(typ) 1.20
set supply_voltage(fast) 1.32
