# Each corner is timed in a session of its own with only its own Liberty, as
# sign-off times it. With both corners in one session the fast views of the
# RVT XOR2 and XNOR2 cells lose the arcs that their slow views lack, and the
# port budgets take one reference register for both corners.
if {[info exists ::env(ECO_CORNER)]} {
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl

    read_db $::env(ECO_ODB)

    # The port budgets pick their reference register from the extracted clock
    # arrivals, so the parasitics come before the constraints, and again after
    # them for the loads that the constraints set.
    read_spef $::env(ECO_SPEF)

    # The kit's clock gates give the rising GCLK an arc without a condition and
    # the falling one two arcs with conditions. OpenSTA drops the unconditional
    # arc as soon as one of the conditions holds, which scan_en high does in
    # shift mode, and every register behind a gate then goes untimed. The gates'
    # scan enable is left unknown to keep that arc.
    suppress_message STA 1521
    set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]

    if {$::env(ECO_MODE) eq "func"} {
        set clk_l2_period 961.5
    }
    set ::clock_tree_built 1
    foreach sdc $::env(ECO_SDC) {
        read_sdc $sdc
    }
    read_spef $::env(ECO_SPEF)

    set corner $::env(ECO_CORNER)
    set out [open $::env(ECO_REPORT) a]
    puts $out [format "%-6s %-5s setup WNS %8.1f  TNS %9.1f   hold WNS %8.1f  TNS %9.1f" \
        $::env(ECO_MODE) $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    close $out
    if {$corner eq "slow"} {
        report_checks -path_delay min_max -format full_clock_expanded
    } else {
        report_checks -path_delay min -format full_clock_expanded
    }
    exit
}

foreach corner $::env(CORNERS) {
    exec env ECO_CORNER=$corner CORNERS=$corner openroad -exit -no_init -no_splash \
        -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
}
