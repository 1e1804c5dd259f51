kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2338
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_pct = [0, 45]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["func"]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_residual_cycles"
max = 18

[[goal]]
figure = "bench_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 12300000
