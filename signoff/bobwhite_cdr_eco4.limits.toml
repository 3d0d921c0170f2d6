kind = "block"
kit = "asap7"
cells = 41000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 1.0
fakeram7_256x32 = 1.0

[[timing.clock]]
name = ["sclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["qclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["smp_*", "div_sync"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_ui_per_sclk"
min = 3.99

[[goal]]
figure = "die_area_um2"
max = 13330

# The repair of release 1.4 takes its place at the chip top.
[frozen]
start = "build/eco3/spares/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the repair of release 1.4 keeps its outline, pins and pin order, so that the chip top takes it in place"
