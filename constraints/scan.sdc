# chains 0 to 14 shift on clk_l2 and chain 15 on clk_reg, each port pair
# timed from the clock of its own chain
set l2_scan_ports {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend l2_scan_ports scan_in\[$chain\] scan_out\[$chain\]
}
set l2_scan_inputs [get_ports -filter "direction == input" $l2_scan_ports]
set l2_scan_outputs [get_ports -filter "direction == output" $l2_scan_ports]
set l2_scan_outside [at_mean_arrival clk_l2]
set l2_scan_budget [expr {0.40 * $clk_l2_period}]

set_input_delay {*}$l2_scan_outside -max $l2_scan_budget $l2_scan_inputs
set_input_delay {*}$l2_scan_outside -min 0 $l2_scan_inputs
set_output_delay {*}$l2_scan_outside -max $l2_scan_budget $l2_scan_outputs
set_output_delay {*}$l2_scan_outside -min 0 $l2_scan_outputs

set register_scan_outside [at_mean_arrival clk_reg]
set register_scan_budget [expr {0.40 * $clk_reg_period}]

set_input_delay {*}$register_scan_outside -max $register_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$register_scan_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_scan_outside -max $register_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$register_scan_outside -min 0 [get_ports {scan_out[15]}]

# scan_en changes only at the shift rate. It is timed from clk_reg, which
# runs at 10 ns in every mode, so that the flow, which sees it free, carries
# it to both domains without a false 1 ns crossing into clk_reg.
set_input_delay {*}$register_scan_outside -max $register_scan_budget [get_ports scan_en]
set_input_delay {*}$register_scan_outside -min 0 [get_ports scan_en]
