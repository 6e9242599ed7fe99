# The workload's own power, macros included as their Liberty charges them.
# Nothing is added, since a gated bank clock leaves an idle macro at its
# leakage, and the specification's IR case is judged apart (bms.ir.toml).
[power]
mode = "func"
