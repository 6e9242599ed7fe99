# the workload's own power at 1.04 GHz
[[goal]]
figure = "power_mw"
max = 32.0
