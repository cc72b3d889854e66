# edge_channel: the channel partition

set design_json designs/edge_channel.json
set hardened_blocks {}
# Implementation constraints: function timing with the scan controls free
set sdc_files {constraints/edge_channel/flow.sdc}
set clock_port clk
set clock_period 7.5
set scan_enable_port scan_en

# Scan chains
# The reset's retiming flops enter a chain as a pair, so that none ends on the
# first stage.
set scan_clock clk
set scan_chain_count 4
set scan_chain_limit 1000
set scan_columns_per_chain 6
set scan_synchronisers {{u_reset_sync.stage1_reg u_reset_sync.stage2_reg}}

# Floorplan
# The outline was fixed at RTL freeze and must not move with the cell count.
# It is the netlist of that time at 56% and 1.6:1, rounded up to 1,492
# tracks by 304 rows, with margins of ten tracks and two rows.
set die_width 725.76
set die_height 1164.24
set core_box {4.80 7.56 720.96 1156.68}
# The floorplan stops on a netlist whose cells and tables fill more of the
# core than this. Release 1.1 started at 55.8% and routed at 63.4% with no
# overflow. The first routed runs ended at 63.8% and 64.0% and overflowed in
# global routing, and no run has started above 56%.
set core_utilisation 0.56
# Keep-out round each table, with no rows in it (floorplan.tcl); the diodes at
# the tables' inputs stand just outside it (global_route.tcl).
set table_halo 6.0

# Setup margins by stage
# Placement sees ideal clocks and Steiner wires: leave room for about 100 ps
# of skew, 100 ps of detours and 100 ps of legalisation and hold buffers.
set place_setup_margin 0.30
# After the tree only the detours and the hold buffers remain.
set cts_setup_margin 0.15
# At global route the P6 position sums read up to 0.4 ns better than their
# extraction (RC correlation record), and one ECO round could only size
# gates on such a path and ended 0.011 ns short. Global route's repair keeps
# 0.2 ns in hand for them.
set route_setup_margin 0.20
# Long wires on gates of drive 1
# Release 1.2's final run missed the RC correlation figure on P6 position
# paths whose largest differences sat on such gates: an sg13g2_o21ai_1 on
# 180 um and an sg13g2_xnor2_1 on 200 um, each with 35 to 45 fF of
# estimated wire. 30 fF is about 150 um; on that run 246 nets of
# combinational drive-1 gates were above it, next to 550 of sg13g2_buf_1 and
# 397 of registers, which are left as they are.
set long_net_capacitance 0.030
set long_net_buffer sg13g2_buf_4
set hold_margin 0.05
# Sign-off holds the registers on port paths within 0.5 ns of the mean clock
# arrival at every corner. In the fourth RC correlation attempt's final run
# the mean rose 0.17 ns from the clock stage's placement parasitics to
# sign-off's extraction (2.015 to 2.185 ns at the slow corner), and the port
# register status_busy_reg, 715 um from its tree on an unrepeated wire, from
# 0.30 to 0.54 ns off the mean. The clock stage stops where a port register
# is more than 0.28 ns from the mean: 0.5 ns less that rise and 0.05 ns.
set cts_port_skew_limit 0.28
# Clock gates sit two buffers below the clock port and their registers about
# 1.65 ns below them at the slow corner. The power tree's first trial on the
# release 1.1 placement put the datapath gate's clock pin at 0.36 ns and the
# enable's launch registers at 2.02 to 2.05 ns (run record "Power").
# Placement times the gate enables with their clock that much early.
set clock_gate_advance 1.65

# Placement
# At a target density of 0.62, just above the utilisation, the placer spread
# the logic evenly over the core, and the phase sums' carry path ran 2,170 um
# between the fine and the position registers (third routed run, setup
# -0.61 ns at sign-off). At 0.85 the logic packs into a column between the
# tables and the edge pins: the same path ran 1,561 um, global routing kept
# no overflow with Metal2 at 62%, and the routed partition came within
# 0.14 ns of setup before the ECO round (runs/edge_channel_route.rst).
set place_density 0.85
