source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# Each mode's constraints are written out flat, with the port budgets counted
# from the routed tree. A mode is read in a session of its own, because its
# input delays carry reference pins that a second read cannot replace.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}
set clock_tree_built 1
set clk_l2_period $::env(CLK_L2_PERIOD)
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(HANDOFF_DIR)/bms_$::env(VIEW_MODE).sdc
