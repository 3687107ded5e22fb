# Speed grade 1100: clk_link at 1.1 GHz (35.2 Gb/s lanes) and clk_cfg at 550 MHz; clk_fab and the port budgets in nanoseconds as at 1.0 GHz
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 1.2, fakeregfile_64x64 = 0.9 }

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.0546]

[[timing.clock]]
name = "clk_cfg_out"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.0546]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_tx_flits_per_kcycle"
min = 1000

[[goal]]
figure = "die_area_um2"
max = 22010
