# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
report_clock_skew -setup
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only

set ::env(CLOCK_TREE_STAGE) post
source [file join [file dirname [info script]] clock_tree.tcl]

# Chains are stitched again by leaf clock net, before hold repair, since a
# link between two leaf nets takes their skew as hold. The links to the scan
# ports come out long and are buffered again.
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement
repair_design_helper
source [file join [file dirname [info script]] scan_enable_delay.tcl]
estimate_parasitics -placement
report_clock_skew -setup

# Hold is mended with the kit's delay cells, which the platform bars along
# with the other weak cells. With buffers alone the resizer stopped at its
# limit (RSZ-0060) after 7,324 of them.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

# setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns
report_wns
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
