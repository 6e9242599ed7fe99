kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk_reg"
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "rf_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "inv_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "pf_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
load_ff = 8

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[goal]]
figure = "bench_evictions_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refills_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_refill_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 118000
