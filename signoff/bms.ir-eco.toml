# the block's share of each rail's drop
[[goal]]
figure = "ir_drop_mv"
max = 6.3
