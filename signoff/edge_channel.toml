include = "signoff/edge_channel.limits.toml"
design = "designs/edge_channel.json"
patience = 4

[vars]
# The routed database that sign-off reads; the flow's ECO round has sign-off
# extract 5_2_route before it repairs.
stage = "6_final"

[files]
synth = "build/edge_channel/1_synth.v"
odb = "build/edge_channel/$stage.odb"
gds = "build/edge_channel/6_final.gds"

[timing]
max_fanout = 8
max_slew_ns = 1.0

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["word_*", "ssc_*", "table_*", "ctrl_*"]
input_ns = [0.0, 4.0]            # from the top's broadcast registers, about 300 um away
driver = "sg13g2_buf_4"

[[timing.port]]
name = "status_*"
output_ns = [0.0, 4.0]           # to the top's registers beside the partition
load_ff = 10

[[timing.port]]
name = "edge_*"
modes = ["shift"]
output_ns = [0.0, 2.7]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's word reset, released through the partition's own two retiming flops"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the retiming flops, so the reset pin reaches every flop directly and is held inactive while shifting"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/edge_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edge_channel/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and chains are stitched after it"

# Power recovery of release 1.2: 15% under release 1.1's 46.38 mW on the
# same workload, clock and outline
[[goal]]
figure = "power_mw"
max = 39.5
