proc fail {message} {
  puts "FAIL $message"
  exit 1
}

source $::env(SCRIPTS_DIR)/util.tcl
set handoff $::env(HANDOFF_DIR)
set mode $::env(VIEW_MODE)

# netlist on the platform's and the macros' abstracts
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_verilog $handoff/bms.v
link_design bms
set block [ord::get_db_block]
puts "NETLIST bms: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# parasitics and constraints of the mode
foreach corner {slow fast} {
  read_spef -corner $corner $handoff/bms_$corner.spef
}
read_sdc $handoff/bms_$mode.sdc
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  fail "no parasitic annotation report"
}
puts "SPEF: $unannotated unannotated drivers"
if { $unannotated > 0 } {
  puts $annotation
  fail "$unannotated drivers without parasitics"
}
report_checks -path_delay max -corner slow -format full_clock_expanded
report_checks -path_delay min -corner fast -format full_clock_expanded
foreach corner {slow fast} {
  puts [format "SDC %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
if { $mode ne "func" } {
  puts "NETLIST PASS"
  exit 0
}

# The scan description is read back against this netlist: every link from a
# scan output or scan_in port to the next SI pin, through buffers and
# inverters, with the inversion it claims.
proc scan_source {net} {
  set parity 0
  set count 0
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list [$bterm getName] $parity $count]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return [list "" $parity $count]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      return [list [string map {\\ {}} [$inst getName]] [expr { $parity ^ 1 }] $count]
    } elseif { [string match INV* $master] } {
      set parity [expr { $parity ^ 1 }]
      incr count
    } elseif { ![regexp {^(BUF|HB)} $master] } {
      return [list "" $parity $count]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

set scan [open $handoff/bms_scan.txt]
set chains 0
set flops 0
while { [gets $scan line] >= 0 } {
  if { [string match "#*" $line] || $line eq "" } {
    continue
  }
  set fields [split $line]
  switch -regexp -- $line {
    {^chain \d+$} {
      set chain [lindex $fields 1]
      set header {}
      set previous ""
      set parity 0
      set inverters 0
      set length 0
      incr chains
    }
    {^(scan_in|scan_out|clock|scan_enable|length|link_inverters|inversion) } {
      dict set header [lindex $fields 0] [lindex $fields 1]
      if { [lindex $fields 0] eq "scan_in" } {
        set previous [lindex $fields 1]
      }
    }
    {^\d+ [01] \S+$} {
      lassign $fields position claimed name
      if { ![dict exists $instances $name] } {
        fail "chain $chain position $position: no instance $name in the netlist"
      }
      set inst [dict get $instances $name]
      if { ![string match SDFH* [[$inst getMaster] getName]] } {
        fail "chain $chain position $position: $name is no scan flop"
      }
      lassign [scan_source [[$inst findITerm SI] getNet]] source link link_count
      set parity [expr { $position == 0 ? $link : $parity ^ $link }]
      if { $source ne $previous || $position != $length || $parity != $claimed } {
        fail "chain $chain position $position: $name follows $source with inversion $parity"
      }
      incr inverters $link_count
      set previous $name
      incr length
      incr flops
    }
    {^end chain \d+$} {
      set port [$block findBTerm [dict get $header scan_out]]
      if { $port eq "NULL" } {
        fail "chain $chain: no port [dict get $header scan_out]"
      }
      lassign [scan_source [$port getNet]] source link link_count
      set parity [expr { $parity ^ $link }]
      incr inverters $link_count
      if { $source ne $previous || $length != [dict get $header length]
           || $parity != [dict get $header inversion] || $inverters != [dict get $header link_inverters] } {
        fail "chain $chain ends at $source, $length flops, inversion $parity, $inverters link inverters"
      }
    }
    default {
      fail "unread line in bms_scan.txt: $line"
    }
  }
}
close $scan
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
puts "SCAN $chains chains, $flops of $scan_flops scan flops, read back against the netlist"
if { $flops != $scan_flops || $chains != [llength [get_ports scan_in*]] } {
  fail "the scan description covers $flops of $scan_flops flops in $chains chains"
}
puts "NETLIST PASS"
