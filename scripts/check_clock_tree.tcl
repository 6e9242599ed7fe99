# usage: openroad -exit -no_init scripts/check_clock_tree.tcl
# environment: ODB (database with a clock tree), SPEF_SLOW and SPEF_FAST
# (optional), INSERTION_LIMIT_PS (350), SKEW_LIMIT_PS (80), FLOW_HOME

proc stop {message} {
    puts "ERROR $message"
    puts "CLOCK TREE FAIL"
    exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]
set corners {slow fast}
set clocks {clk_l2 clk_reg}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    stop "ODB is not set or does not exist"
}
set odb [file normalize $::env(ODB)]
set spef {}
foreach corner $corners {
    set name SPEF_[string toupper $corner]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        if {![file exists $::env($name)]} {
            stop "$name $::env($name) does not exist"
        }
        dict set spef $corner [file normalize $::env($name)]
    }
}
if {[dict size $spef] == 1} {
    stop "SPEF is given for one corner only"
}

read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "no block in $odb"
}

# Liberty of the threshold flavours in use
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}
        && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]
        && $flavour ni $flavours} {
        lappend flavours $flavour
    }
}
if {$flavours eq {}} {
    stop "no ASAP7 standard cells in $odb"
}
set library $flow_home/platforms/asap7/lib/NLDM
define_corners {*}$corners

# the kit's own Liberty warnings, which the flow sees as well
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
foreach {corner process} {slow SS fast FF} {
    foreach flavour $flavours {
        foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                                 SEQ 220123.lib SIMPLE 211120.lib.gz} {
            set file $library/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_$version
            if {![file exists $file]} {
                stop "Liberty file $file not found"
            }
            read_liberty -corner $corner $file
        }
    }
    read_liberty -corner $corner $library/fakeram7_2048x39.lib
}

# functional constraints with the tree built
cd $root
set clock_tree_built 1
source constraints/bms_func.sdc
set_propagated_clock [all_clocks]

# parasitics
if {[dict size $spef] == 2} {
    dict for {corner file} $spef {
        read_spef -corner $corner $file
    }
    set parasitics "SPEF"
} else {
    source $flow_home/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate with the platform's wire RC"
}
if {[sta::unit_scale_abbrev_suffix time] ne "ps"} {
    stop "time unit is [sta::unit_scale_abbrev_suffix time], not ps"
}

# late arrival of the active edge at one sink
proc sink_latency {pin clock edge corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner $pin
    set report [sta::redirect_string_end]
    set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
    if {![regexp -line "^\\($clock $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)\$" $report -> \
            rise_early rise_late fall_early fall_late]} {
        stop "no $edge arrival of $clock at [get_full_name $pin] ($corner): $report"
    }
    set values {}
    foreach value [list $rise_late $fall_late] {
        if {[string is double -strict $value]} {
            lappend values $value
        }
    }
    if {$values eq {}} {
        stop "no late arrival of $clock at [get_full_name $pin] ($corner)"
    }
    set edge_time [expr {$edge eq "rise" ? 0.0 : [lindex [get_property [get_clocks $clock] waveform] 1]}]
    return [expr {[tcl::mathfunc::max {*}$values] - $edge_time}]
}

puts "database: $odb"
puts "parasitics: $parasitics"
puts "latency: late arrival of the active edge at every register and macro clock pin, derates of the SDC applied"
puts ""
puts [format "%-8s %-5s %6s %6s %9s %9s %9s %9s  %s" clock corner sinks macros "max ps" "min ps" "mean ps" "skew ps" result]

set failures 0
set notes {}
foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} {
        stop "clock $clock is not defined by the SDC"
    }
    set sinks {}
    foreach {edge option} {rise -rise_clock fall -fall_clock} {
        foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
            lappend sinks $pin $edge
        }
    }
    if {$sinks eq {}} {
        stop "no sinks of $clock"
    }
    set macros 0
    foreach {pin edge} $sinks {
        set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        if {$master ne "NULL" && [$master isBlock]} {
            incr macros
        }
    }

    foreach corner $corners {
        set latest ""
        set earliest ""
        set sum 0.0
        foreach {pin edge} $sinks {
            set latency [sink_latency $pin $clock $edge $corner]
            set sum [expr {$sum + $latency}]
            if {$latest eq "" || $latency > [lindex $latest 1]} {
                set latest [list [get_full_name $pin] $latency]
            }
            if {$earliest eq "" || $latency < [lindex $earliest 1]} {
                set earliest [list [get_full_name $pin] $latency]
            }
        }
        set count [expr {[llength $sinks] / 2}]
        set maximum [lindex $latest 1]
        set minimum [lindex $earliest 1]
        set skew [expr {$maximum - $minimum}]
        set result pass
        if {$maximum > $insertion_limit || $skew > $skew_limit} {
            set result FAIL
            incr failures
        }
        puts [format "%-8s %-5s %6d %6d %9.1f %9.1f %9.1f %9.1f  %s" $clock $corner $count $macros \
            $maximum $minimum [expr {$sum / $count}] $skew $result]
        lappend notes [format "%s %s: latest %s (%.1f ps), earliest %s (%.1f ps)" $clock $corner \
            [lindex $latest 0] $maximum [lindex $earliest 0] $minimum]
    }
}

# gates that clock the SRAMs, with their load and enable slack
puts ""
puts [format "%-30s %-20s %6s %9s %10s %10s" "bank clock gate" cell macros "load fF" "setup ps" "hold ps"]
set gates {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_2048x39"] -filter "lib_pin_name == clk"] {
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    while {[string match BUF* [get_property $gate ref_name]]} {
        set input [get_pins -of_objects $gate -filter "direction == input"]
        set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    }
    if {![string match ICG* [get_property $gate ref_name]]} {
        stop "[get_full_name $pin] is clocked through [get_full_name $gate], not by a clock gate"
    }
    dict incr gates [get_full_name $gate]
}
dict for {gate macros} $gates {
    set output [get_pins $gate/GCLK]
    sta::redirect_string_begin
    report_net -digits 2 [get_full_name [get_nets -of_objects $output]]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: (?:\S+-)?([0-9.]+)} $report -> load]} {
        stop "no load of $gate: $report"
    }
    set slacks {}
    foreach {corner kind} {slow max fast min} {
        set paths [find_timing_paths -to [get_pins $gate/ENA] -path_delay $kind -scenes $corner]
        if {[llength $paths] == 0} {
            stop "no $kind path to $gate/ENA at the $corner corner"
        }
        lappend slacks [get_property [lindex $paths 0] slack]
    }
    puts [format "%-30s %-20s %6d %9.1f %10.1f %10.1f" $gate [get_property [get_cells $gate] ref_name] \
        $macros $load {*}$slacks]
}

puts ""
puts [format "limits: insertion at most %.0f ps, skew at most %.0f ps" $insertion_limit $skew_limit]
foreach note $notes {
    puts $note
}
if {$failures > 0} {
    puts "CLOCK TREE FAIL"
    exit 1
}
puts "CLOCK TREE PASS"
