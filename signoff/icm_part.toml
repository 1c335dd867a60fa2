include = "signoff/icm_part.limits.toml"
design = "designs/icm_part.json"
patience = 3

[files]
synth = "build/flow-part/results/ihp-sg13g2/icm_part/base/1_2_yosys.v"
def = "build/flow-part/results/ihp-sg13g2/icm_part/base/6_final.def"
gds = "build/flow-part/results/ihp-sg13g2/icm_part/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
