kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["tri_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["tex_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["omm_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_sustained_mtri_per_cycle"
min = 3.0
