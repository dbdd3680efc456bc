kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# 128 MHz grade: the sample clock at 10/9 of 115.2 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Same outline as the 115.2 MHz partition: 1,685.76 x 842.94 um.
[[goal]]
figure = "die_area_um2"
max = 1421000
