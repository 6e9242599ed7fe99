proc stop {message} {
    puts "ERROR $message"
    puts "PLACED TIMING FAIL"
    exit 1
}

if {![info exists ::env(PLACED_ODB)] || ![file exists $::env(PLACED_ODB)]} {
    stop "PLACED_ODB is not set or does not exist"
}
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(PLACED_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# functional mode with ideal clocks, as before the tree
suppress_message STA 1111
suppress_message STA 1140
set clk_l2_period $::env(PLACED_PERIOD)
read_sdc constraints/bms_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The chains are stitched again after the tree, with repeaters to the
# scan_out ports, so the placed scan links (into the scan inputs of the
# flops and the scan_out ports) are not those of the layout and are set
# aside in this session.
set_false_path -to [get_pins */SI]
set_false_path -to [get_ports scan_out*]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1]
if {[llength $paths] == 0} {
    stop "no timed setup path"
}
set worst [lindex $paths 0]
foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
    }
}
set slack [get_property $worst slack]
set endpoint [get_full_name [get_property $worst endpoint]]
set limit [expr {-0.05 * $clk_l2_period}]
report_checks -path_delay max -corner slow -to [get_property $worst endpoint] -format full_clock_expanded -fields {slew cap fanout}

set line [format "setup slack %.1f ps at %.1f ps, slow corner, worst endpoint %s (at least %.1f)" \
    $slack $clk_l2_period $endpoint $limit]
if {$slack < $limit} {
    puts "FAIL $line"
    puts "PLACED TIMING FAIL"
    exit 1
}
puts "pass $line"
puts "PLACED TIMING PASS"
