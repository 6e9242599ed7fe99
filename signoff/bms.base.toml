[files]
synth = "build/flow/results/asap7/bms/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bms/base/6_final.odb"
gds = "build/flow/results/asap7/bms/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bms_shift.sdc"]

# The power window is the workload's steady state, in which evictions go to
# banks 0 to 3 and refills to banks 4 to 7, from edge 2711 to edge 3771 of
# test=workload. Before it come the reset, the initialization sweep, which
# clocks every macro, and the filling of banks 4 to 7, and after it mixed
# traffic.
[power]
from_ns = 2711.0
to_ns = 3771.0
