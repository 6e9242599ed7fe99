# The final report is timed again, one corner a session with only its own
# Liberty, and the flow constraints are read again on the extracted layout,
# as sign-off reads them. The report's own session loads both corners, in
# which the fast views of the RVT XOR2 and XNOR2 cells lose the arcs that
# their slow views lack, and its constraints keep the port reference
# registers chosen when the tree was built. Both read hold kinder than
# sign-off does.
if {[info exists ::env(FINAL_TIMING_CORNER)]} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb

  # The port budgets pick their reference register from the extracted clock
  # arrivals, so the parasitics come before the constraints, and again after
  # them for the loads that the constraints set.
  read_spef $::env(RESULTS_DIR)/6_final.spef

  # The stage's own clock period and uncertainties stay, so that each
  # revision is timed at its own clock.
  set stage_sdc [open $::env(RESULTS_DIR)/6_1_fill.sdc]
  set clock_lines [lsearch -all -inline -regexp [split [read $stage_sdc] \n] {^(create_clock|set_clock_uncertainty) }]
  close $stage_sdc
  if {![regexp {create_clock -name clk_l2 -period ([0-9.]+)} $clock_lines -> clk_l2_period]} {
    utl::error FLW 731 "final timing: no clk_l2 period in 6_1_fill.sdc"
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  foreach line $clock_lines {
    if {[string match set_clock_uncertainty* $line]} {
      eval $line
    }
  }

  read_spef $::env(RESULTS_DIR)/6_final.spef

  if {$::env(FINAL_TIMING_CORNER) eq "slow"} {
    report_tns
    report_wns
    report_checks -path_delay max -format slack_only
    report_checks -path_delay max -group_path_count 5 -format end
    report_clock_skew -setup
  } else {
    report_checks -path_delay min -format slack_only
    report_checks -path_delay min -group_path_count 5 -format end
    report_clock_skew -hold
  }
  exit
}

foreach corner $::env(CORNERS) {
  exec env FINAL_TIMING_CORNER=$corner CORNERS=$corner openroad -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
}
