# Generic gate netlist of one unit, kit cells and macros as black boxes

set rtl $::env(SKEW_RTL)
set top $::env(SKEW_TOP)
set out $::env(SKEW_JSON)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

yosys read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  yosys read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

set files [list $rtl/baobab_pkg.sv]
foreach folder {common edge_channel baobab_tg} {
  lappend files {*}[lsort [glob $rtl/$folder/*.sv]]
}
lappend files $::env(SKEW_WRAPPER)
yosys read_slang --top $top --ignore-assertions {*}$files
yosys hierarchy -check -top $top

# Enables and synchronous resets become gates, so that only three kinds of
# flop are left for the simulation models.
yosys synth -top $top -flatten
yosys dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 0 -cell {$_DFF_PN1_} 0
yosys opt_clean -purge
yosys stat
yosys write_json $out
