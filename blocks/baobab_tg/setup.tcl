# baobab_tg: the top level, with the four edge_channel partitions

set design_json designs/baobab_tg.json
# The partition is hardened and placed as a macro. OpenROAD reads its LEF
# abstract and Liberty views, while Yosys keeps it as a black box.
set hardened_blocks {edge_channel}
# Implementation constraints: function timing with the scan controls free
set sdc_files {constraints/baobab_tg/flow.sdc}
set clock_port clk
set clock_period 7.5
set scan_enable_port scan_en

# Scan chains
# Chains 0 to 15 run inside the partitions, which the top joins straight to
# its scan ports. The top's own flops take chains 16 to 18 on clk and 19 on
# pclk, as {clock first_chain chain_count}. Each synchroniser enters a chain
# as a pair, first stage then second.
set scan_domains {{clk 16 3} {pclk 19 1}}
set scan_chain_limit 1000
set scan_columns_per_chain 24
set scan_synchronisers {
  {u_word_reset.stage1_reg u_word_reset.stage2_reg}
  {u_word_reset_apb.stage1_reg u_word_reset_apb.stage2_reg}
  {u_apb_reset.stage1_reg u_apb_reset.stage2_reg}
  {u_apb.u_acknowledge_sync.stage1_reg u_apb.u_acknowledge_sync.q_reg}
  {u_apb.u_irq_sync.stage1_reg u_apb.u_irq_sync.q_reg}
  {u_registers.u_request_sync.stage1_reg u_registers.u_request_sync.q_reg}
}

# Floorplan
# The outline was fixed at RTL freeze. Its core is 6,292 sites by 392 rows,
# the most that fit inside margins of ten tracks and two rows.
set die_width 3030.0
set die_height 1500.0
set core_box {4.80 7.56 3024.96 1489.32}
# The floorplan stops if the partition row does not fit the core, or if the
# top's own cells would fill more of the band between the partitions and the
# FIFO row than this. The partition routes at that starting utilisation, and
# it stays under the top's placement density.
set band_utilisation 0.56
# The strip under the partitions holds four rows of port buffers for the
# edge outputs, above the core margin and below the partitions' halo.
set partition_offset 30.0
set partition_channel 30.0

# Setup margins by stage, as for the partition
set place_setup_margin 0.30
set cts_setup_margin 0.15
set route_setup_margin 0.05
set hold_margin 0.05

# Placement
# The band is sparse, so a moderate density keeps each broadcast set near
# its partition instead of packing the logic together.
set place_density 0.60
