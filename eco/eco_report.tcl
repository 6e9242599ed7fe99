proc eco_kind {master} {
    if {[$master isBlock]} {
        return macro
    }
    switch [$master getType] {
        CORE_WELLTAP {
            return tap
        }
        CORE_SPACER {
            return fill
        }
    }
    if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> suffix]} {
        return [dict get {SL SLVT L LVT R RVT SRAM SRAM} $suffix]
    }
    return other
}

# name -> {master x y orient}, taps and fill left out as in the SLVT check
proc eco_instances {block} {
    set table {}
    foreach inst [$block getInsts] {
        if {[eco_kind [$inst getMaster]] in {tap fill}} {
            continue
        }
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $table
}

# added, removed, resized and moved instances since the base, each counted once
proc eco_changes {base block} {
    set now [eco_instances $block]
    set changes [dict create added {} removed {} resized {} moved {}]
    dict for {name fields} $now {
        if {![dict exists $base $name]} {
            dict lappend changes added $name
        } elseif {[lindex $fields 0] ne [lindex [dict get $base $name] 0]} {
            dict lappend changes resized $name
        } elseif {[lrange $fields 1 end] ne [lrange [dict get $base $name] 1 end]} {
            dict lappend changes moved $name
        }
    }
    dict for {name fields} $base {
        if {![dict exists $now $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

proc eco_vt_counts {block} {
    set counts [dict create SLVT 0 LVT 0 RVT 0 SRAM 0 other 0]
    foreach inst [$block getInsts] {
        set kind [eco_kind [$inst getMaster]]
        if {[dict exists $counts $kind]} {
            dict incr counts $kind
        }
    }
    return $counts
}

# one row of figures: setup at the slow corner, hold at the fast one, in ps
proc eco_figures {label base} {
    global eco_rows eco_touched_limit
    set block [ord::get_db_block]
    set changes [eco_changes $base $block]
    set touched 0
    foreach kind {added removed resized moved} {
        incr touched [llength [dict get $changes $kind]]
    }
    set counts [eco_vt_counts $block]
    set cells 0
    foreach kind {SLVT LVT RVT SRAM other} {
        incr cells [dict get $counts $kind]
    }
    set row [list $label \
        [format %.1f [sta::worst_slack -max -corner slow]] \
        [format %.1f [sta::total_negative_slack -max -corner slow]] \
        [format %.1f [sta::worst_slack -min -corner fast]] \
        [format %.1f [sta::total_negative_slack -min -corner fast]] \
        [llength [dict get $changes added]] \
        [llength [dict get $changes resized]] \
        [llength [dict get $changes moved]] \
        [llength [dict get $changes removed]] \
        $touched \
        [format %.2f [expr {100.0 * $touched / [dict size $base]}]] \
        [format %.2f [expr {100.0 * [dict get $counts SLVT] / $cells}]]]
    lappend eco_rows $row
    puts "ECO [join $row { }]"
    if {$touched > $eco_touched_limit} {
        utl::error FLW 701 "$label touched $touched instances, over the limit of $eco_touched_limit"
    }
    return $changes
}

proc eco_write_report {file_name nets_routed} {
    global eco_rows eco_base_count eco_touched_limit clk_l2_period
    set out [open $file_name w]
    puts $out "clk_l2 period: $clk_l2_period ps"
    puts $out "instances in the base (taps and fill left out): $eco_base_count, limit $eco_touched_limit touched"
    if {$::env(ECO_REROUTE) eq "all"} {
        puts $out "nets routed again: $nets_routed, every signal net outside the clock tree"
    } else {
        puts $out "nets routed again: $nets_routed, those of added, resized and moved cells"
    }
    puts $out ""
    set format "%-14s %9s %11s %9s %10s %6s %8s %6s %8s %8s %8s %6s"
    puts $out [format $format step "setup WNS" "setup TNS" "hold WNS" "hold TNS" added resized moved removed touched "share %" "SLVT %"]
    puts $out [format $format "" "slow" "slow" "fast" "fast" "" "" "" "" "" "" ""]
    foreach row $eco_rows {
        puts $out [format $format {*}$row]
    }
    close $out
}
