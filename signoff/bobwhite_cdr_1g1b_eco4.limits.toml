kind = "block"
kit = "asap7"
cells = 41000

[limits]
ir_drop_pct = 3

# Crossings between cfg_clk and the data clocks, and both resets, are bounded by one sclk period.
[timing]
max_delay_ns = 0.909

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at 1.1 GHz: the specification's 2 mW and 1 mW, scaled with the clock.
[power.macro_mw]
fakeram7_64x28 = 2.2
fakeregfile_128x64 = 1.1
fakeram7_256x32 = 1.1

[[timing.clock]]
name = ["sclk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.02727]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.05454]

[[timing.clock]]
name = ["qclk"]
modes = ["func"]
period_ns = 3.636
uncertainty_ns = [0.010, 0.10908]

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

# The repair of release 2.4 takes its place at the chip top.
[frozen]
start = "build/1g1b_eco3/spares/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the repair of release 2.4 keeps its outline, pins and pin order, which are release 1.2's, so that the chip top takes it in place"
