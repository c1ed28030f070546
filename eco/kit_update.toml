# Late kit update of ihp-sg13g2, applied by eco/kit_update.py

# Cells barred by the yield finding
banned = [
  "sg13g2_dlygate4sd1_1",
  "sg13g2_dlygate4sd2_1",
  "sg13g2_dlygate4sd3_1",
  "sg13g2_inv_1",
  "sg13g2_buf_1",
  "sg13g2_nand4_1",
  "sg13g2_nor4_1",
  "sg13g2_nor4_2",
]

# Layers of the platform's wire estimate (setRC.tcl), which stops at the
# top signal layer
estimate_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Next drive of the same function, for the banned inverter and buffer
[larger]
sg13g2_inv_1 = "sg13g2_inv_2"
sg13g2_buf_1 = "sg13g2_buf_2"

# Unit wire capacitance, as a factor on the kit's value, by routing layer
[capacitance]
Metal1 = 1.12
Metal2 = 1.12
Metal3 = 1.12
Metal4 = 1.12
Metal5 = 1.12
TopMetal1 = 1.08
TopMetal2 = 1.08
