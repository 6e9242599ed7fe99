# The block's share of each rail's drop is 6.3 mV, and the base keeps 5% of
# it for the frozen grid of the 1.04 GHz revision.
[[goal]]
figure = "ir_drop_mv"
max = 6.0
