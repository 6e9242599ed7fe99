proc fail {message} {
  puts "FAIL $message"
  exit 1
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
set handoff $::env(HANDOFF_DIR)
set work $::env(CHECK_DIR)
foreach corner {slow fast} {
  read_spef -corner $corner $handoff/bms_$corner.spef
}

# the block under the constraints that the models were read with, plus its
# own derates and loads and the functional scan enable
create_clock -name clk_l2 -period $::env(CLK_L2_PERIOD) [get_ports clk_l2]
set_propagated_clock [get_clocks clk_l2]
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {}
source constraints/boundary.sdc
rename set_driving_cell {}
rename block_set_driving_cell set_driving_cell
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock clk_l2 [get_ports ev_valid]
set_output_delay 0 -clock clk_l2 [get_ports pf_valid]

# The same two arcs of the block, with the derates of its own constraints and
# without them, beside the models' figures.
proc block_arcs {corner} {
  set setup [lindex [find_timing_paths -from [get_ports ev_valid] -path_delay max -corner $corner] 0]
  if { $setup eq "" } {
    fail "no path from ev_valid at the $corner corner"
  }
  set requirement [expr { $::env(CLK_L2_PERIOD) - [get_property $setup slack] }]
  set output [lindex [find_timing_paths -to [get_ports pf_valid] -path_delay max -corner $corner] 0]
  if { $output eq "" } {
    fail "no path to pf_valid at the $corner corner"
  }
  set arrival [get_property [lindex [get_property $output points] end] arrival]
  return [list $requirement $arrival]
}

set models [open $work/model_arcs.txt]
set model_arcs [read $models]
close $models
set derated {}
foreach corner {slow fast} {
  dict set derated $corner [block_arcs $corner]
  report_checks -from [get_ports ev_valid] -path_delay max -corner $corner -format full_clock_expanded
  report_checks -to [get_ports pf_valid] -path_delay max -corner $corner -format full_clock_expanded
}
unset_timing_derate
set bare {}
foreach corner {slow fast} {
  dict set bare $corner [block_arcs $corner]
}

puts "ARC corner arc                  model  derated  no derate"
foreach {corner model_setup model_output} $model_arcs {
  lassign [dict get $derated $corner] setup output
  lassign [dict get $bare $corner] bare_setup bare_output
  puts [format "ARC %-6s %-18s %8.1f %8.1f %8.1f" $corner "ev_valid setup" $model_setup $setup $bare_setup]
  puts [format "ARC %-6s %-18s %8.1f %8.1f %8.1f" $corner "clk_l2 to pf_valid" $model_output $output $bare_output]
}
