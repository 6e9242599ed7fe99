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

# the workload's own power at 1.0 GHz, with every bank clock gated
[[goal]]
figure = "power_mw"
max = 30.0
