include = "signoff/icm_part.limits.toml"
design = "designs/icm_part.json"
patience = 3

[files]
synth = "build/flow-part/results/ihp-sg13g2/icm_part/base/1_2_yosys.v"
def = "build/flow-part/results/ihp-sg13g2/icm_part/eco/6_final.def"
gds = "build/flow-part/results/ihp-sg13g2/icm_part/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the bench runs the partition inside the whole top, whose free lists use this one
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# one set of budgets for all four positions: maximum delays from the farthest
# partition, minimum delays from the nearest
[[timing.port]]
name = "*"
input_ns = [0.1, 3.5]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rsp_*"
output_ns = [0.0, 3.5]

[[timing.port]]
name = "alloc_take*"
output_ns = [0.0, 5.2]

[[timing.port]]
name = "rel_*"
output_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.5]

# tag[1:0] names the partition, so the partition does not drive it
[[allow]]
what = "constant_output"
names = ["rsp_data[73]", "rsp_data[74]"]
reason = "tag bits [1:0] of a response are zero here, and the top replaces them with the partition number"

[[mode]]
name = "func"
sdc = ["flow/constraints/icm_part_func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/icm_part_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/icm_part_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
