set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains per clock, in scan port order
set chain_plan {clk_l2 15 clk_reg 1}
if { [info exists ::env(SCAN_CHAINS)] } {
  set chain_plan $::env(SCAN_CHAINS)
}
source [file join [file dirname [info script]] scan_common.tcl]

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# back through buffers, inverters and clock gates to the clock port
proc scan_clock_port { net } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] == 0 } {
  utl::error FLW 511 "Scan stitch: no SDFH flip-flops; source scan_replace.tcl after floorplan."
}

array set clock_of_net {}
array set members {}
set unclocked {}
foreach flop $flops {
  if { ![$flop isPlaced] } {
    utl::error FLW 512 "Scan stitch: [$flop getName] is not placed; run after global placement."
  }
  if { [[$flop findITerm SI] getNet] ne "NULL" } {
    utl::error FLW 513 "Scan stitch: [$flop getName] already has SI connected."
  }
  set clock_net [[$flop findITerm CLK] getNet]
  if { $clock_net eq "NULL" } {
    lappend unclocked [$flop getName]
    continue
  }
  if { ![info exists clock_of_net($clock_net)] } {
    set clock_of_net($clock_net) [scan_clock_port $clock_net]
  }
  lappend members($clock_of_net($clock_net)) $flop
}
foreach clock [array names members] {
  if { ![dict exists $chain_plan $clock] } {
    lappend unclocked {*}[lmap flop $members($clock) { $flop getName }]
  }
}
if { [llength $unclocked] > 0 } {
  utl::error FLW 514 "Scan stitch: [llength $unclocked] flip-flops have no planned scan clock:\
    [join [lrange $unclocked 0 19] {, }]"
}

# synchronizer stages stay together, first stage ahead
array set next_stage {}
array set previous_stage {}
set sync_links 0
foreach flop $flops {
  set name [$flop getName]
  set matched 0
  foreach pattern $sync_patterns {
    if { [string match $pattern $name] } {
      set matched 1
    }
  }
  if { !$matched } {
    continue
  }
  set output [[$flop findITerm QN] getNet]
  if { $output eq "NULL" } {
    continue
  }
  lassign [scan_register_loads $output] registers others
  if { $others > 0 || [llength $registers] != 1 || [lindex $registers 0] eq $flop } {
    continue
  }
  set stage [lindex $registers 0]
  if { [info exists previous_stage($stage)] } {
    utl::error FLW 515 "Scan stitch: [$stage getName] follows both\
      [$previous_stage($stage) getName] and $name."
  }
  if { [[$stage findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]
       && $clock_of_net([[$stage findITerm CLK] getNet])
          ne $clock_of_net([[$flop findITerm CLK] getNet]) } {
    utl::error FLW 516 "Scan stitch: synchronizer stages $name and [$stage getName]\
      have different clocks."
  }
  set next_stage($flop) $stage
  set previous_stage($stage) $flop
  incr sync_links
  utl::info FLW 527 "Scan stitch: synchronizer $name -> [$stage getName]."
}
foreach flop $flops {
  set name [$flop getName]
  foreach pattern $sync_patterns {
    if { [string match $pattern $name] && ![info exists next_stage($flop)]
         && ![info exists previous_stage($flop)] } {
      utl::warn FLW 528 "Scan stitch: $name matches $pattern but is no synchronizer stage."
      break
    }
  }
}

# placement units: a lone flop or a whole synchronizer
array set units_of {}
foreach clock [dict keys $chain_plan] {
  set units_of($clock) {}
  if { ![info exists members($clock)] } {
    continue
  }
  foreach flop $members($clock) {
    if { [info exists previous_stage($flop)] } {
      continue
    }
    set unit [list $flop]
    set seen [list $flop]
    while { [info exists next_stage([lindex $unit end])] } {
      set stage $next_stage([lindex $unit end])
      if { [lsearch -exact $seen $stage] >= 0 } {
        utl::error FLW 517 "Scan stitch: synchronizer loop through [$stage getName]."
      }
      lappend unit $stage
      lappend seen $stage
    }
    set x 0
    set y 0
    foreach stage $unit {
      lassign [$stage getLocation] stage_x stage_y
      set x [expr { $x + $stage_x }]
      set y [expr { $y + $stage_y }]
    }
    lappend units_of($clock) [list [expr { $x / [llength $unit] }] [expr { $y / [llength $unit] }] $unit]
  }
}

# each chain is a vertical strip of equal flop count, cut into columns about three
# flop pitches wide and snaked bottom to top and back
set chains {}
set chain_clocks {}
foreach { clock count } $chain_plan {
  set units [lsort -integer -index 0 $units_of($clock)]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  if { $total < $count } {
    utl::error FLW 518 "Scan stitch: $clock has $total flip-flops for $count chains."
  }

  set strips {}
  set strip {}
  set taken 0
  foreach unit $units {
    lappend strip $unit
    incr taken [llength [lindex $unit 2]]
    if { [llength $strips] < $count - 1 && $taken * $count >= $total * ([llength $strips] + 1) } {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip

  foreach strip $strips {
    set size 0
    set x_values {}
    set y_values {}
    foreach unit $strip {
      incr size [llength [lindex $unit 2]]
      lappend x_values [lindex $unit 0]
      lappend y_values [lindex $unit 1]
    }
    if { $size > $chain_limit } {
      utl::error FLW 519 "Scan stitch: a $clock chain needs $size flip-flops, limit $chain_limit."
    }
    set width [expr { max(1, [tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]) }]
    set height [expr { max(1, [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]) }]
    set columns [expr { max(1, round(sqrt($size * double($width) / (3.0 * $height)))) }]
    set per_column [expr { double([llength $strip]) / $columns }]

    set chain {}
    for { set column 0 } { $column < $columns } { incr column } {
      set first [expr { round($column * $per_column) }]
      set last [expr { round(($column + 1) * $per_column) - 1 }]
      set order [expr { $column % 2 ? "-decreasing" : "-increasing" }]
      foreach unit [lsort -integer $order -index 1 [lrange $strip $first $last]] {
        lappend chain {*}[lindex $unit 2]
      }
    }
    lappend chains $chain
    lappend chain_clocks $clock
  }
}

set ports 0
while { [$block findBTerm "scan_in\[$ports\]"] ne "NULL" } {
  incr ports
}
if { $ports != [llength $chains] } {
  utl::error FLW 520 "Scan stitch: $ports scan_in ports for [llength $chains] chains."
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance"
set summary {}
for { set index 0 } { $index < [llength $chains] } { incr index } {
  set chain [lindex $chains $index]

  # The flow buffers its input ports before global placement, when the scan
  # inputs drive nothing yet, so each gets its buffer here, at the pin. A port
  # whose first flop is far away picked up a repair buffer later, and the
  # others had none.
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set port_net [$scan_in getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }
  if { [llength [$port_net getITerms]] > 0 } {
    utl::error FLW 529 "Scan stitch: scan_in\[$index\] already feeds\
      [[[lindex [$port_net getITerms] 0] getInst] getName]."
  }
  regsub {^SDFHx[0-9]+} [[[lindex $chain 0] getMaster] getName] BUFx2 buffer_name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_name] \
    "scan_in_buffer_$index"]
  lassign [$scan_in getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $net

  set wire 0
  set previous ""
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_link_[$flop getId]"]
      [$flop findITerm QN] connect $net
    }
    if { $previous ne "" } {
      lassign [$previous getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      set wire [expr { $wire + abs($x1 - $x0) + abs($y1 - $y0) }]
    }
    set previous $flop
  }

  # the RTL ties scan_out low, from a tie cell or through a buffer behind one. the tie
  # goes and the last QN drives the port through a buffer.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_out eq "NULL" } {
    utl::error FLW 521 "Scan stitch: no scan_out\[$index\] port."
  }
  set port_net [$scan_out getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $scan_out connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      utl::error FLW 522 "Scan stitch: scan_out\[$index\] also feeds [[$iterm getInst] getName]."
    }
  }
  set driver [scan_driver $port_net]
  set tie_net NULL
  if { $driver ne "NULL" } {
    set driver_inst [$driver getInst]
    set driver_name [[$driver_inst getMaster] getName]
    if { [string match TIE* $driver_name] } {
      odb::dbInst_destroy $driver_inst
      set driver NULL
    } elseif { [string match BUF* $driver_name] } {
      set tie_net [[$driver_inst findITerm A] getNet]
      set tie [scan_driver $tie_net]
      if { $tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]] } {
        utl::error FLW 523 "Scan stitch: scan_out\[$index\] is driven by logic, not a tie."
      }
      [$driver_inst findITerm A] disconnect
      [$driver_inst findITerm A] connect $net
      if { [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
      }
    } else {
      utl::error FLW 524 "Scan stitch: scan_out\[$index\] is driven by $driver_name."
    }
  }
  if { $driver eq "NULL" } {
    regsub {^SDFHx[0-9]+} [[$previous getMaster] getName] BUFx2 buffer_name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_name] \
      "scan_out_buffer_$index"]
    lassign [$previous getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }

  set clock [lindex $chain_clocks $index]
  puts $report "# chain $index: $clock, [llength $chain] flip-flops"
  set position 0
  foreach flop $chain {
    puts $report "$index $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  lappend summary [format "%5d %-8s %6d %9.1f" $index $clock [llength $chain] [expr { double($wire) / $dbu }]]
}
close $report

# every stage but the last is followed by the next stage
for { set index 0 } { $index < [llength $chains] } { incr index } {
  set chain [lindex $chains $index]
  for { set position 0 } { $position < [llength $chain] } { incr position } {
    set flop [lindex $chain $position]
    if { [info exists next_stage($flop)] && [lindex $chain $position+1] ne $next_stage($flop) } {
      utl::error FLW 525 "Scan stitch: synchronizer stage [$flop getName] is not followed by\
        [$next_stage($flop) getName] in chain $index."
    }
  }
}

utl::info FLW 526 "Scan stitch: [llength $flops] flip-flops in [llength $chains] chains,\
  $sync_links synchronizer links kept, chain list in $::env(REPORTS_DIR)/scan_chains.txt."
puts "chain clock     flops  wire (um)"
puts [join $summary \n]
