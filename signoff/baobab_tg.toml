include = "signoff/baobab_tg.limits.toml"
design = "designs/baobab_tg.json"
patience = 6

[vars]
# The routed database that sign-off reads; the flow's ECO round has sign-off
# extract 5_2_route before it repairs.
stage = "6_final"

[files]
synth = "build/baobab_tg/1_synth.v"
odb = "build/baobab_tg/$stage.odb"
gds = "build/baobab_tg/6_final.gds"

[timing]
max_fanout = 8
max_slew_ns = 1.0

[[timing.port]]
name = ["clk", "pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["rst_n", "presetn"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "vec_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ch*_edge_*"
modes = ["shift"]
output_ns = [0.0, 2.7]
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "edge_channel"
lef = "build/edge_channel/views/edge_channel.lef"
gds = "build/edge_channel/6_final.gds"
lib = { slow = "build/edge_channel/views/edge_channel_slow.lib", typical = "build/edge_channel/views/edge_channel_typ.lib", fast = "build/edge_channel/views/edge_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/baobab_tg/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baobab_tg/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and chains are stitched after it"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "vec_data[177]", "vec_data[178]", "vec_data[179]", "vec_data[180]", "vec_data[181]", "vec_data[182]", "vec_data[183]", "vec_data[184]", "vec_data[185]", "vec_data[186]", "vec_data[187]", "vec_data[188]", "vec_data[189]", "vec_data[190]", "vec_data[191]"]
reason = "the interface ignores the two low address bits and the reserved vector bits 191 to 177"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, each released through two-flop synchronizers in the domains that it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so each reset pin reaches every flop of its domain directly and is held inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg", "u_registers.acknowledge_reg", "u_registers.irq_reg"]
reason = "APB request, acknowledge and interrupt levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address[*]_reg", "u_apb.request_data[*]_reg", "u_apb.request_write_reg"]
reason = "held in flops without reset from the rise of the request until its acknowledge, and used on the word side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data[*]_reg", "u_registers.response_error_reg"]
reason = "held by the word side until the request falls, and loaded into the APB outputs only after the synchronized acknowledge"

# Power recovery of release 1.2: 15% under release 1.1's 202.64 mW on the
# same workload, clock and outline
[[goal]]
figure = "power_mw"
max = 172.0
