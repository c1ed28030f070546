# Sign-off configuration of release 2.1: a metal-only functional change on the
# 2.0 database, so that COMMIT_DONE, SNAP_DONE and irq come once the matching
# busy bit reads 0 (doc/plan.rst, "Done interrupts (release 2.1)")
include = "signoff/kpd.limits.toml"
design = "design_irq_fix.json"

[vars]
irq_fix = "build/irq_fix"
gated = "build/gated"
eco = "build/eco"

# The synthesis netlist of the patched RTL copy: equiv proves the layout
# against it, and rtl proves it against the patched copy
[files]
synth = "$irq_fix/results/synth/kpd.v"
def = "$irq_fix/results/final/kpd.def"
gds = "$irq_fix/results/final/kpd.gds"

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

# Metal-only: every cell, fill and decap of 2.0 stays where it is, and only
# wires and vias change
[frozen]
start = "$gated/results/final/kpd.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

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

# Targets of release 2.1: those of 2.0 (doc/plan.rst, "Clock gating")
[[goal]]
figure = "power_mw"
max = 225

[[goal]]
figure = "setup_slack_ns"
min = 0.25

[[goal]]
figure = "cell_area_um2"
max = 2382000
