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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned and no register field uses write-data bits 15:12 or 31:28 (doc/interface.rst)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave decides a transfer in its setup cycle from psel and its own registered pready, so the access phase needs no penable"
