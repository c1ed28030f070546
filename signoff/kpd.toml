# Sign-off configuration of the kpd block
include = "signoff/kpd.limits.toml"
design = "design.json"

[vars]
layout = "build/flow"

[files]
synth = "$layout/results/synth/kpd.v"
def = "$layout/results/final/kpd.def"
gds = "$layout/results/final/kpd.gds"

[[mode]]
name = "func"
sdc = ["constraints/kpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout"
