# the workload's own power at 1.0 GHz, with every bank clock gated
[[goal]]
figure = "power_mw"
max = 30.0
