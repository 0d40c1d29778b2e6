kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 0.937

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

[[timing.port]]
name = ["feat_valid", "feat_data*", "desc_valid", "desc_data*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["feat_ready", "desc_ready", "res_valid", "res_data*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "bench_taps_per_cycle"
min = 1.0

# outline at RTL freeze: 407.214 um x 175.5 um
[[goal]]
figure = "die_area_um2"
max = 71467
