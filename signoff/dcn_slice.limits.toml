kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_64x256 = 5.0

# outline at RTL freeze: 82.08 um x 144.18 um, 52% utilization at first placement
[[goal]]
figure = "die_area_um2"
max = 11835
