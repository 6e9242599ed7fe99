include = ["signoff/bms.limits.toml", "signoff/bms.$variant.toml", "signoff/bms.power.toml", "signoff/bms.$load.toml", "signoff/bms.$load-$variant.toml"]
name = "bms-$variant$suffix"
design = "design.json"
patience = 4

[vars]
variant = "base"
load = "workload"
suffix = ""

[[macro]]
name = "fakeram7_2048x39"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_l2_n", "rst_reg_n"]
reason = "asynchronous reset inputs, each through the two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.fwd_req*", "u_reg_file.l2_ack*"]
reason = "register request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.fwd_wr*", "u_reg_front.fwd_addr*", "u_reg_front.fwd_wdata*", "u_reg_file.l2_rdata*"]
reason = "request fields and read data, held while the synchronized request or acknowledge level that qualifies them is high"

# shift mode keeps the func port budgets, at its 10 ns clocks
[[timing.port]]
name = "ev_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "rf_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "inv_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "pf_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

# scan ports: 40% of the period of the chain's clock outside the block in
# both modes (the specification gives no scan budget; the L2 controller's is used)
[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
