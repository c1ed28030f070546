# Sign-off configuration of release 2.0: clock gates on the quiet registers,
# laid out anew on the updated kit as a drop-in for 1.1
include = "signoff/kpd.limits.toml"
design = "design.json"

[vars]
gated = "build/gated"
spares = "build/spares"
eco = "build/eco"

[files]
synth = "$gated/results/synth/kpd.v"
def = "$gated/results/final/kpd.def"
gds = "$gated/results/final/kpd.gds"

# Updated kit: the technology LEF with the new capacitance
[platform]
lef = ["$eco/platform/lef/sg13g2_tech.lef", "$eco/platform/lef/sg13g2_stdcell.lef"]

# The updated rules keep the kit's file name, because the sign-off spreads
# capacitance by 12% at the slow and fast corners only for rules of that name.
[[corner]]
name = "slow_1p08V_125C"
rcx = "$eco/platform/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "$eco/platform/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "$eco/platform/IHP_rcx_patterns.rules"

# A drop-in for 1.1: the chip sees the same abstract. The layout inside is
# new, and the macros' places are held by make check_gated_macros.
[frozen]
start = "$spares/results/final/kpd.def"
keep = ["ports", "pins", "pin_order", "outline"]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.commit_ack", "u_cfg_cdc.commit_core_busy", "u_cfg_cdc.commit_pending", "u_cfg_cdc.snapshot_ack", "u_cfg_cdc.snapshot_pending"]
reason = "request, acknowledge and busy levels of the commit and snapshot handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.shadow_width", "u_apb_regs.shadow_height", "u_apb_regs.shadow_octaves", "u_apb_regs.shadow_contrast", "u_apb_regs.shadow_edge_limit", "u_apb_regs.shadow_kernel"]
to = ["u_cfg_cdc.stage_width", "u_cfg_cdc.stage_height", "u_cfg_cdc.stage_octaves", "u_cfg_cdc.stage_contrast", "u_cfg_cdc.stage_edge_limit", "u_cfg_cdc.stage_kernel"]
reason = "shadow registers hold still while a commit is busy (writes are refused), and the staging copy loads only on the synchronized commit request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.snapshot_data"]
to = ["u_apb_regs.snap_flags", "u_apb_regs.snap_frames", "u_apb_regs.snap_keypoints"]
reason = "the held snapshot register is written once per request and copied in pclk only on the synchronized acknowledge"

# Targets of release 2.0 (doc/plan.rst, "Clock gating"): the workload's
# power from 1.1's 253.1 mW down to 225 mW, with setup margin kept at the
# slow corner and no more cell area than 1.1.
[[goal]]
figure = "power_mw"
max = 225

[[goal]]
figure = "setup_slack_ns"
min = 0.25

[[goal]]
figure = "cell_area_um2"
max = 2382000
