# the workload's own power at 1.0 GHz, with every bank clock gated
[[goal]]
figure = "power_mw"
max = 30.0

# the block's share of each rail's drop holds at the workload's own power too
[[goal]]
figure = "ir_drop_mv"
max = 6.0
