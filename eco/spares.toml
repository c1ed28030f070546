# Spare cells and decap of release 1.1 (doc/plan.rst, "Spare cells and decap")

# Every logic cell must lie within reach_um of a cluster's centre. The grid
# covers the rows within grid_radius_um, and the rest is left for the spread
# of a cluster's own cells around its planned point.
reach_um = 150.0
grid_radius_um = 140.0

# Spare inputs are held by tie-low cells of their own cluster, at most
# tie_fanout inputs each (the kit's fanout limit).
tie_cell = "sg13g2_tielo"
tie_fanout = 8

# Spare flops are clocked from the start, each by the nearest leaf of a root
# clock to its cluster's centre that drives fewer registers than the fanout
# limit, and whose registers keep these margins of hold (as capture) and
# setup (as launch). The flop stands beside that leaf, at most
# clock_reach_um from the centre.
clock_pin = "CLK"
clock_leaf = "^clkbuf_leaf_[0-9]+_p?clk$"
clock_hold_margin_ns = 0.15
clock_setup_margin_ns = 1.0
clock_reach_um = 300.0

# Cells of one cluster
[mix]
sg13g2_sdfrbp_1 = 1
sg13g2_inv_2 = 2
sg13g2_inv_4 = 1
sg13g2_buf_2 = 1
sg13g2_buf_4 = 1
sg13g2_nand2_1 = 2
sg13g2_nor2_1 = 2
sg13g2_a21oi_1 = 1
sg13g2_o21ai_1 = 1
sg13g2_xnor2_1 = 1
sg13g2_mux2_1 = 1

# Decap, widest first, with the small-signal capacitance of each cell at
# 1.2 V as `make decap_capacitance` gives it (typical models). The target is
# more than the free sites hold, so every gap that takes a decap gets one,
# in the order of the supply drop.
[decap]
cells = ["sg13g2_decap_8", "sg13g2_decap_4"]
capacitance_ff = { sg13g2_decap_8 = 35.46, sg13g2_decap_4 = 17.92 }
target_pf = 3000.0

# Fill of what remains, widest first
[fill]
cells = ["sg13g2_fill_8", "sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1"]
