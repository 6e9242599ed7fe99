source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(HOLD_MODE)
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# hold cells and what they drive
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

proc signal_pins {inst} {
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

# odb keeps the Verilog escapes of bus brackets in instance names
proc find_instance {name} {
  set block [ord::get_db_block]
  set instance [$block findInst $name]
  if {$instance eq "NULL"} {
    set instance [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$instance eq "NULL"} {
    utl::error FLW 807 "no instance $name"
  }
  return $instance
}

proc iterm_name {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [string map {\\[ [ \\] ]} $name]
}

set hold_cells {}
set masters {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold_cells [$inst getName] $inst
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
if {[dict size $hold_cells] == 0} {
  utl::error FLW 801 "no hold cells (hold<n>) in $::env(HOLD_ODB)"
}

# scan links within one clock net and across two
proc clock_net_of {name} {
  set clock_pin [[find_instance $name] findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    utl::error FLW 812 "no clock net at $name"
  }
  return [[$clock_pin getNet] getName]
}

set chains [open $::env(SCAN_CHAINS)]
set previous_chain -1
set previous_net ""
set links_within 0
set links_across 0
set clock_nets {}
while {[gets $chains line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign $line chain position name
  set net [clock_net_of $name]
  dict set clock_nets $net 1
  if {$chain == $previous_chain} {
    if {$net eq $previous_net} {
      incr links_within
    } else {
      incr links_across
    }
  }
  set previous_chain $chain
  set previous_net $net
}
close $chains
utl::info FLW 813 "scan links: $links_within within one clock net, $links_across across two,\
  [dict size $clock_nets] clock nets at the flops"

# A cell in a series of hold cells counts with the series, whose loads are
# those of the last cell.
set loads {}
set series {}
dict for {name inst} $hold_cells {
  lassign [signal_pins $inst] input output
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {[dict exists $hold_cells $driver]} {
    continue
  }
  set members {}
  set pins {}
  set stack [list $name]
  while {$stack ne {}} {
    set member [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend members $member
    lassign [signal_pins [dict get $hold_cells $member]] input output
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      if {[dict exists $hold_cells [[$iterm getInst] getName]]} {
        lappend stack [[$iterm getInst] getName]
      } else {
        lappend pins [iterm_name $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
  }
  dict set loads $name $pins
  dict set series $name $members
}

proc sram_group {pin_name} {
  set groups {addr_in address we_in {write enable} ce_in {chip enable} wd_in {write data}}
  foreach {prefix group} $groups {
    if {[string match $prefix* $pin_name]} {
      return $group
    }
  }
  return other
}

proc port_group {name} {
  foreach prefix {ev_ rf_ inv_ reg_ pf_ scan_in scan_en rst_} {
    if {[string match $prefix* $name]} {
      return [string trimright $prefix _]
    }
  }
  return $name
}

# Endpoints come from the netlist alone, before any constraint is read.
proc endpoints {pins} {
  set found {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      utl::error FLW 808 "no pin $name"
    }
    foreach endpoint [get_fanout -from $pin -endpoints_only -flat -trace_arcs all] {
      lappend found [get_full_name $endpoint]
    }
  }
  return [lsort -unique $found]
}

# The first of SRAM input, input port, scan link and register to register
# that a cell serves names its class.
set classes {}
set endpoint_count {}
set mixed 0
dict for {name pins} $loads {
  lassign [signal_pins [dict get $hold_cells $name]] input output
  set sources [get_fanin -to [sta::find_pin [iterm_name $input]] -startpoints_only -flat -trace_arcs all]
  set from_ports 1
  set ports {}
  foreach source $sources {
    set source_name [get_full_name $source]
    if {[string first / $source_name] >= 0} {
      set from_ports 0
    } else {
      lappend ports [port_group $source_name]
    }
  }
  set kinds {}
  set served [endpoints $pins]
  dict set endpoint_count $name [llength $served]
  foreach endpoint $served {
    if {![regexp {^(.*)/([^/]+)$} $endpoint -> instance_name pin_name]} {
      dict set kinds "output port" 1
      continue
    }
    if {[[[find_instance $instance_name] getMaster] isBlock]} {
      dict set kinds "SRAM [sram_group $pin_name]" 1
    } elseif {$from_ports} {
      dict set kinds "input port [lindex [lsort -unique $ports] 0]" 1
    } elseif {$pin_name eq "SI"} {
      dict set kinds "scan link" 1
    } else {
      dict set kinds "register to register" 1
    }
  }
  set kinds [dict keys $kinds]
  set class ""
  foreach pattern {{SRAM *} {input port *} {scan link} {register to register} {output port}} {
    set matches [lsort [lsearch -all -inline $kinds $pattern]]
    if {$matches ne {}} {
      set class [lindex $matches 0]
      break
    }
  }
  if {$class eq ""} {
    utl::error FLW 802 "hold cell $name serves no endpoint"
  }
  if {[llength $kinds] > 1} {
    incr mixed
  }
  dict set classes $name $class
}
utl::info FLW 803 "[dict size $hold_cells] hold cells in [dict size $loads] series,\
  $mixed serving more than one class"

# The state before repair. remove_buffers strips every buffer, the clock
# tree's too, when its list comes out empty, so the count is checked. It
# runs before the constraints are read, since it keeps any buffer on a
# constrained pin or net.
set count [llength [$block getInsts]]
remove_buffers {*}[dict keys $hold_cells]
set removed [expr {$count - [llength [$block getInsts]]}]
if {$removed != [dict size $hold_cells]} {
  utl::error FLW 804 "$removed cells removed for [dict size $hold_cells] hold cells"
}

# constraints of the mode, with the flow's wire estimates
cd $root
set ::clock_tree_built 1
read_sdc constraints/bms_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# the tree hook's clock wire (flow/scripts/clock_tree.tcl)
set_wire_rc -clock -layer M7
estimate_parasitics -placement

# clock pin of the register or macro that owns a pin, none for a port
proc clock_pin {pin_name} {
  if {![regexp {^(.*)/[^/]+$} $pin_name -> instance_name]} {
    return none
  }
  foreach iterm [[find_instance $instance_name] getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return [iterm_name $iterm]
    }
  }
  return none
}

proc clock_net {pin_name} {
  set pin [clock_pin $pin_name]
  if {$pin eq "none"} {
    return none
  }
  return [get_full_name [get_nets -of_objects [sta::find_pin $pin]]]
}

# Worst fast-corner hold path through the pins, in ps. A register launches
# at the early arrival of its clock pin, a port at its input delay, which
# counts from the mean clock arrival.
proc worst_hold {pins} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -through $pins \
                      -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq {} || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq {}} {
    return {}
  }
  set slack [expr {1e12 * [$worst slack]}]
  set capture [expr {1e12 * [$worst target_clk_delay]}]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [$worst pin]]
  set launch_pin [clock_pin $start]
  if {$launch_pin eq "none"} {
    set launch [[[$worst path] start_path] arrival]
  } else {
    set vertex [lindex [[sta::find_pin $launch_pin] vertices] 0]
    set launch [[sta::vertex_worst_arrival_path $vertex min] arrival]
  }

  # The reconvergence credit is read from the path report, which alone
  # gives it. The report ends the path objects found above.
  sta::redirect_string_begin
  report_checks -path_delay min -scenes fast -through $pins -to [sta::find_pin $end] -format json
  set report [sta::redirect_string_end]
  if {![regexp {"crpr": ([-+0-9.e]+)} $report -> crpr]} {
    utl::error FLW 811 "no reconvergence figure for the path to $end"
  }
  return [list $slack [expr {1e12 * $launch}] $capture [expr {abs(1e12 * $crpr)}] $start $end]
}

set table [open $::env(HOLD_TABLE) w]
puts $table [join {cell master cells class endpoints slack_before launch capture credit same_leaf startpoint endpoint} \t]
set untimed 0
dict for {name pins} $loads {
  set row [list $name [dict get $masters $name] \
    [llength [dict get $series $name]] [dict get $classes $name] [dict get $endpoint_count $name]]
  set before [worst_hold [lmap pin $pins {sta::find_pin $pin}]]
  if {$before eq {}} {
    incr untimed
    lappend row untimed - - - - - -
  } else {
    lassign $before slack launch capture credit start end
    lappend row [format %.1f $slack] [format %.1f $launch] [format %.1f $capture] [format %.1f $credit] \
      [expr {[clock_net $start] eq [clock_net $end]}] $start $end
  }
  puts $table [join $row \t]
}
close $table
utl::info FLW 806 "$mode: [dict size $loads] rows in $::env(HOLD_TABLE), $untimed without a hold path"

# every SRAM input, with or without a hold cell
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      dict lappend sram_pins [sram_group [[$iterm getMTerm] getName]] [sta::find_pin [iterm_name $iterm]]
    }
  }
}
dict for {group pins} $sram_pins {
  set slacks {}
  foreach pin $pins {
    set worst [worst_hold [list $pin]]
    if {$worst ne {}} {
      lappend slacks [lindex $worst 0]
    }
  }
  if {$slacks eq {}} {
    utl::error FLW 809 "SRAM $group: no hold path to [llength $pins] pins"
  }
  utl::info FLW 810 [format "$mode SRAM $group: %d pins, %d timed, hold slack worst %.1f median %.1f ps" \
    [llength $pins] [llength $slacks] [tcl::mathfunc::min {*}$slacks] [median $slacks]]
}
