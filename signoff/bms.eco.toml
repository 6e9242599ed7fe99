[files]
synth = "build/flow/results/asap7/bms/base/1_2_yosys.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bms_func.sdc", "eco/clk_l2_uncertainty.sdc"]
vars = { clk_l2_period = "961.5" }

[[mode]]
name = "shift"
sdc = ["constraints/bms_shift.sdc"]

# Resized, added, removed and moved standard cells against those of the base.
# A cell that is both resized and moved is counted twice.
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0

# The M8 and M9 straps and their vias carry only the power grid.
[frozen]
start = "build/flow/results/asap7/bms/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# the sustained workload at the revision's clock, over its steady state from
# edge 2711 to edge 3771 as in the base, at the times that the run reports
[power]
workload = "test=workload +period_ns=0.9615"
from_ns = 2608.0
to_ns = 3628.0
