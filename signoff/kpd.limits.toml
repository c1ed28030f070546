# Ernakulam-KPD, level kpd: the specification's limits.
# Modes: func (functional) and shift (scan shift, both clocks at 20 MHz).
kind = "block"
kit = "ihp-sg13g2"

# Planned about 100,000 instances; the ceiling is twice that.
cells = 200000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks, functional mode: core 127.5 MHz, APB 40 MHz, asynchronous.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.843
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.8]

# Clocks, scan shift at 20 MHz on both clock ports.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.8]

# Pixel stream, west edge: the ISP abuts.
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

# Keypoint stream, east edge: the descriptor engine is across a channel.
[[timing.port]]
name = "kp_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 50

# APB and interrupt, south edge: the register hub is far away.
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 50

# Clocks, resets and scan ports in functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 50

# Every port in scan shift: the tester's budget at 20 MHz.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 50

# Throughput: one pixel per cycle per lane, so 2,048 cycles a tile with two lanes.
# The bench prints 'FIGURE tile_cycles N' (sustained workload, cycles per tile) and 'FIGURE lanes N'.
[[goal]]
figure = "lane_cycles_per_tile"
value = "bench_tile_cycles * bench_lanes"
max = 4096

# Outline at RTL freeze: the 62% starting utilization of the first synthesis
# gives a 2,776 x 2,011 um die; the ECO keeps it.
[[goal]]
figure = "die_area_um2"
max = 5600000
