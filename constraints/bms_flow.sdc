if {![info exists clk_l2_period]} {
    set clk_l2_period 1000.0
}
set clk_reg_period 10000.0
source constraints/clocks.sdc

# scan_en stays free here, unlike in the sign-off modes, so that placement
# and repair also see the shift paths and mend their hold
source constraints/interfaces.sdc

# scan_en is timed from clk_reg and changes only at the shift rate, so its
# setup into clk_l2 is checked over the ten-cycle shift period, as in the
# shift mode, while its hold stays at the launch edge. Sign-off holds it
# constant in both modes, so this exception is the flow's alone.
set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk_l2]
set_multicycle_path -hold -end 9 -from [get_ports scan_en] -to [get_clocks clk_l2]
