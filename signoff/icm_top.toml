include = "signoff/icm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow-top/results/ihp-sg13g2/icm_top/base/1_2_yosys.v"
def = "build/flow-top/results/ihp-sg13g2/icm_top/eco/6_final.def"
gds = "build/flow-top/results/ihp-sg13g2/icm_top/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "icm_part"
lef = "build/flow-part/signoff-views/icm_part.lef"
gds = "build/flow-part/results/ihp-sg13g2/icm_part/eco/6_final.gds"
lib = { slow = "build/flow-part/signoff-views/icm_part_slow.lib", fast = "build/flow-part/signoff-views/icm_part_fast.lib", typical = "build/flow-part/signoff-views/icm_part_typ.lib" }

# south test pins, and every port in shift mode, take the west edge's budget
[[timing.port]]
name = "*"
input_ns = [0.1, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "constant_output"
names = ["rsp_data[73]", "rsp_data[74]", "rsp_data[169]", "rsp_data[170]", "rsp_data[265]", "rsp_data[266]", "rsp_data[361]", "rsp_data[362]"]
reason = "tag bits [1:0] of a response name the partition, which is the channel number, so each channel drives them constant"

# the block's only asynchronous input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released through the two-stage reset synchronizer, whose output resets the top and the partitions"

[[mode]]
name = "func"
sdc = ["flow/constraints/icm_top_func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/icm_top_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/icm_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
