# the workload's own power at 1.04 GHz
[[goal]]
figure = "power_mw"
max = 32.0

# the block's share of each rail's drop holds at the workload's own power too
[[goal]]
figure = "ir_drop_mv"
max = 6.3
