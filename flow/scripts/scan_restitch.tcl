set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_common.tcl]

# A chain is followed from its scan_in buffer through buffers and delay cells,
# which repair may have put on a link, to the next SI pin or to its scan_out
# port. Returns the flops in order and the cell that drives the port.
proc restitch_trace { block index } {
  set net [[[$block findInst "scan_in_buffer_$index"] findITerm Y] getNet]
  set chain {}
  while { 1 } {
    set inputs {}
    set port_driver NULL
    set nets [list $net]
    for { set level 0 } { $level < 12 && [llength $nets] > 0 } { incr level } {
      set next_nets {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if { [$bterm getName] eq "scan_out\[$index\]" && [$net getFirstOutput] ne "NULL" } {
            set port_driver [[$net getFirstOutput] getInst]
          }
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master_name [[$inst getMaster] getName]
          if { ![$iterm isInputSignal] } {
            continue
          } elseif { [string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI" } {
            lappend inputs $iterm
          } elseif { [regexp {^(BUF|HB)} $master_name] && [[$inst findITerm Y] getNet] ne "NULL" } {
            lappend next_nets [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next_nets
    }
    if { [llength $inputs] == 0 && $port_driver ne "NULL" && [llength $chain] > 0 } {
      return [list $chain $port_driver]
    }
    if { [llength $inputs] != 1 || $port_driver ne "NULL" } {
      utl::error FLW 543 "Scan restitch: chain $index branches or breaks after\
        [llength $chain] flip-flops ([llength $inputs] SI pins next)."
    }
    set flop [[lindex $inputs 0] getInst]
    if { [lsearch -exact $chain $flop] >= 0 } {
      utl::error FLW 543 "Scan restitch: chain $index loops at [$flop getName]."
    }
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
    if { $net eq "NULL" } {
      utl::error FLW 543 "Scan restitch: chain $index ends at [$flop getName] without QN net."
    }
  }
}

proc restitch_summary { label chains clocks dbu } {
  set total_flops 0
  set total_wire 0.0
  set total_crossings 0
  for { set index 0 } { $index < [llength $chains] } { incr index } {
    set chain [lindex $chains $index]
    set wire 0
    set crossings 0
    for { set position 1 } { $position < [llength $chain] } { incr position } {
      set previous [lindex $chain $position-1]
      set flop [lindex $chain $position]
      lassign [$previous getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      set wire [expr { $wire + abs($x1 - $x0) + abs($y1 - $y0) }]
      if { [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet] } {
        incr crossings
      }
    }
    set wire [expr { double($wire) / $dbu }]
    utl::info FLW 540 [format "Scan restitch %s: chain %2d %-7s %4d flip-flops %7.1f um\
      %4d links across leaf clock nets." $label $index [lindex $clocks $index] \
      [llength $chain] $wire $crossings]
    incr total_flops [llength $chain]
    set total_wire [expr { $total_wire + $wire }]
    incr total_crossings $crossings
  }
  utl::info FLW 541 [format "Scan restitch %s: %d chains %d flip-flops %.1f um\
    %d links across leaf clock nets." $label [llength $chains] $total_flops \
    $total_wire $total_crossings]
}

# chains as stitched
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] ne "NULL" } {
  incr chain_count
}
set chains {}
set port_drivers {}
for { set index 0 } { $index < $chain_count } { incr index } {
  if { [$block findInst "scan_in_buffer_$index"] eq "NULL" } {
    utl::error FLW 543 "Scan restitch: no scan_in_buffer_$index; run after scan_stitch.tcl."
  }
  lassign [restitch_trace $block $index] chain port_driver
  if { ![regexp {^(BUF|HB)} [[$port_driver getMaster] getName]] } {
    utl::error FLW 543 "Scan restitch: scan_out\[$index\] is driven by [$port_driver getName]."
  }
  lappend chains $chain
  lappend port_drivers $port_driver
}

# The chain list must name the same flops in the same order. When this stage
# runs again, the list has been rewritten already and the stitched order is
# the one kept in scan_chains_place.txt.
set design {}
for { set index 0 } { $index < $chain_count } { incr index } {
  dict set design $index [lmap flop [lindex $chains $index] { string map {\\ {}} [$flop getName] }]
}
set list_file $::env(REPORTS_DIR)/scan_chains.txt
set place_file $::env(REPORTS_DIR)/scan_chains_place.txt
set source_file ""
foreach candidate [list $list_file $place_file] {
  if { $source_file ne "" || ![file exists $candidate] } {
    continue
  }
  set stream [open $candidate]
  set listed {}
  set clocks {}
  foreach line [split [read $stream] \n] {
    if { [regexp {^# chain ([0-9]+): (\S+), [0-9]+ flip-flops$} $line -> index clock] } {
      lappend clocks $clock
      dict set listed $index {}
    } elseif { [regexp {^([0-9]+) [0-9]+ (\S+)$} $line -> index name] } {
      dict lappend listed $index $name
    }
  }
  close $stream
  if { $listed eq $design && [llength $clocks] == $chain_count } {
    set source_file $candidate
  }
}
if { $source_file eq "" } {
  utl::error FLW 544 "Scan restitch: the chains in the design differ from $list_file."
}

# domains of flops and leaf nets
array set domain_of {}
array set domain_of_leaf {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set clock [lindex $clocks $index]
  foreach flop [lindex $chains $index] {
    if { [info exists domain_of($flop)] } {
      utl::error FLW 544 "Scan restitch: [$flop getName] is on two chains."
    }
    set domain_of($flop) $clock
    set leaf [[$flop findITerm CLK] getNet]
    if { [info exists domain_of_leaf($leaf)] && $domain_of_leaf($leaf) ne $clock } {
      utl::error FLW 545 "Scan restitch: leaf clock net [$leaf getName] clocks flip-flops\
        on $domain_of_leaf($leaf) and $clock chains."
    }
    set domain_of_leaf($leaf) $clock
  }
}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![info exists domain_of($inst)] } {
    utl::error FLW 544 "Scan restitch: [$inst getName] is on no scan chain."
  }
}

restitch_summary before $chains $clocks $dbu

# synchronizers, found as in scan_stitch.tcl
array set next_stage {}
array set previous_stage {}
foreach flop [array names domain_of] {
  set name [$flop getName]
  set matched 0
  foreach pattern $sync_patterns {
    if { [string match $pattern $name] } {
      set matched 1
    }
  }
  set output [[$flop findITerm QN] getNet]
  if { !$matched || $output eq "NULL" } {
    continue
  }
  lassign [scan_register_loads $output] registers others
  if { $others > 0 || [llength $registers] != 1 || [lindex $registers 0] eq $flop } {
    continue
  }
  set stage [lindex $registers 0]
  if { [info exists previous_stage($stage)] || $domain_of($stage) ne $domain_of($flop) } {
    utl::error FLW 546 "Scan restitch: synchronizer stage [$stage getName] cannot follow $name."
  }
  set next_stage($flop) $stage
  set previous_stage($stage) $flop
}

# units of each domain, a lone flop or a whole synchronizer, as
# {entry_x entry_y exit_x exit_y flops}
set domains {}
array set units_of {}
foreach clock $clocks chain $chains {
  if { [lsearch -exact $domains $clock] < 0 } {
    lappend domains $clock
    set units_of($clock) {}
  }
  foreach flop $chain {
    if { [info exists previous_stage($flop)] } {
      continue
    }
    set unit [list $flop]
    while { [info exists next_stage([lindex $unit end])] } {
      set stage $next_stage([lindex $unit end])
      if { [lsearch -exact $unit $stage] >= 0 } {
        utl::error FLW 546 "Scan restitch: synchronizer loop through [$stage getName]."
      }
      lappend unit $stage
    }
    lappend units_of($clock) [list {*}[[lindex $unit 0] getLocation] \
      {*}[[lindex $unit end] getLocation] $unit]
  }
}

# shortens an open path after a fixed start point by reversing sections (2-opt),
# for points that begin with x and y
proc restitch_untangle { start points } {
  set path [linsert $points 0 $start]
  set size [llength $path]
  set improved 1
  while { $improved } {
    set improved 0
    for { set i 0 } { $i < $size - 2 } { incr i } {
      lassign [lindex $path $i] x0 y0
      for { set j [expr { $i + 2 }] } { $j < $size } { incr j } {
        lassign [lindex $path $i+1] x1 y1
        lassign [lindex $path $j] x2 y2
        set saving [expr { abs($x1 - $x0) + abs($y1 - $y0) - abs($x2 - $x0) - abs($y2 - $y0) }]
        if { $j + 1 < $size } {
          lassign [lindex $path $j+1] x3 y3
          set saving [expr { $saving + abs($x3 - $x2) + abs($y3 - $y2) - abs($x3 - $x1) - abs($y3 - $y1) }]
        }
        if { $saving > 0 } {
          set path [lreplace $path $i+1 $j {*}[lreverse [lrange $path $i+1 $j]]]
          set improved 1
        }
      }
    }
  }
  return [lrange $path 1 end]
}

# Each domain is ordered by leaf clock net, so that most links stay on one
# net and need no hold buffer. The groups snake over their centroids in
# vertical strips about two group pitches wide, and each group is walked from
# nearest to nearest flop. Both orders are then shortened by 2-opt.
foreach clock $domains {
  set group_units {}
  foreach unit $units_of($clock) {
    dict lappend group_units [[[lindex $unit 4 0] findITerm CLK] getNet] $unit
  }
  set groups {}
  dict for {leaf units} $group_units {
    set x [tcl::mathop::+ {*}[lmap unit $units { lindex $unit 0 }]]
    set y [tcl::mathop::+ {*}[lmap unit $units { lindex $unit 1 }]]
    lappend groups [list [expr { $x / [llength $units] }] [expr { $y / [llength $units] }] $leaf]
  }
  set groups [lsort -integer -index 0 $groups]
  set x_values [lmap group $groups { lindex $group 0 }]
  set y_values [lmap group $groups { lindex $group 1 }]
  set width [expr { max(1, [tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]) }]
  set height [expr { max(1, [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]) }]
  set strips [expr { max(1, round(sqrt([llength $groups] * double($width) / (4.0 * $height)))) }]
  set per_strip [expr { double([llength $groups]) / $strips }]
  set snake {}
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set first [expr { round($strip * $per_strip) }]
    set last [expr { round(($strip + 1) * $per_strip) - 1 }]
    set order [expr { $strip % 2 ? "-decreasing" : "-increasing" }]
    lappend snake {*}[lsort -integer $order -index 1 [lrange $groups $first $last]]
  }
  set here [list [tcl::mathfunc::min {*}$x_values] [tcl::mathfunc::min {*}$y_values]]

  set sequence {}
  foreach group [restitch_untangle $here $snake] {
    set remaining [dict get $group_units [lindex $group 2]]
    set start $here
    set walk {}
    while { [llength $remaining] > 0 } {
      set nearest 0
      set nearest_distance inf
      for { set index 0 } { $index < [llength $remaining] } { incr index } {
        lassign [lindex $remaining $index] x y
        set distance [expr { abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) }]
        if { $distance < $nearest_distance } {
          set nearest $index
          set nearest_distance $distance
        }
      }
      lappend walk [lindex $remaining $nearest]
      set here [lrange [lindex $remaining $nearest] 2 3]
      set remaining [lreplace $remaining $nearest $nearest]
    }
    set walk [restitch_untangle $start $walk]
    lappend sequence {*}$walk
    set here [lrange [lindex $walk end] 2 3]
  }

  # cut into the domain's chains of near equal length, at unit boundaries
  set indices [lsearch -all -exact $clocks $clock]
  set count [llength $indices]
  set total 0
  foreach unit $sequence {
    incr total [llength [lindex $unit 4]]
  }
  set cuts 0
  set taken 0
  set chain_units {}
  set pieces {}
  foreach unit $sequence {
    lappend chain_units $unit
    incr taken [llength [lindex $unit 4]]
    if { $cuts < $count - 1 && $taken * $count >= $total * ($cuts + 1) } {
      lappend pieces $chain_units
      set chain_units {}
      incr cuts
    }
  }
  lappend pieces $chain_units

  # Each chain ends at whichever of its two ends lies nearer its scan_out
  # port. The scan_in side has more slack, since its launch is the mean clock
  # arrival and it has no clock-to-output delay.
  foreach index $indices units $pieces {
    lassign [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] found port_x port_y
    lassign [lindex $units 0] head_x head_y
    lassign [lrange [lindex $units end] 2 3] tail_x tail_y
    if { abs($head_x - $port_x) + abs($head_y - $port_y) < abs($tail_x - $port_x) + abs($tail_y - $port_y) } {
      set units [lreverse $units]
    }
    set new_chain($index) {}
    foreach unit $units {
      lappend new_chain($index) {*}[lindex $unit 4]
    }
  }
  if { $cuts != $count - 1 } {
    utl::error FLW 548 "Scan restitch: $total $clock flip-flops fill [expr { $cuts + 1 }]\
      of $count chains."
  }
}

# checks before the netlist changes
set placed 0
for { set index 0 } { $index < $chain_count } { incr index } {
  set chain $new_chain($index)
  if { [llength $chain] == 0 } {
    utl::error FLW 548 "Scan restitch: chain $index is left empty."
  }
  if { [llength $chain] > $chain_limit } {
    utl::error FLW 547 "Scan restitch: chain $index needs [llength $chain] flip-flops,\
      limit $chain_limit."
  }
  for { set position 0 } { $position < [llength $chain] } { incr position } {
    set flop [lindex $chain $position]
    if { $domain_of($flop) ne [lindex $clocks $index] } {
      utl::error FLW 545 "Scan restitch: [$flop getName] moved to a chain of another clock."
    }
    if { [info exists next_stage($flop)] && [lindex $chain $position+1] ne $next_stage($flop) } {
      utl::error FLW 546 "Scan restitch: synchronizer stage [$flop getName] is not followed by\
        [$next_stage($flop) getName] in chain $index."
    }
  }
  incr placed [llength $chain]
}
if { $placed != [array size domain_of] } {
  utl::error FLW 544 "Scan restitch: $placed of [array size domain_of] flip-flops placed on chains."
}

# reconnect
set stale {}
foreach chain $chains {
  foreach flop $chain {
    lappend stale [[[$flop findITerm SI] getNet] getName]
    [$flop findITerm SI] disconnect
  }
}
foreach port_driver $port_drivers {
  lappend stale [[[$port_driver findITerm A] getNet] getName]
  [$port_driver findITerm A] disconnect
}
for { set index 0 } { $index < $chain_count } { incr index } {
  set net [[[$block findInst "scan_in_buffer_$index"] findITerm Y] getNet]
  foreach flop $new_chain($index) {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_link_[$flop getId]"]
      [$flop findITerm QN] connect $net
    }
  }
  [[lindex $port_drivers $index] findITerm A] connect $net

  # The port's buffer goes next to the new last flop, as the first stitch
  # placed it, so that the long wire to the port starts from a strong driver.
  [lindex $port_drivers $index] setLocation {*}[[lindex $new_chain($index) end] getLocation]
}

# Buffers and delay cells that served only the old links are removed with
# their nets, and so are scan_link nets that now drive nothing.
set removed 0
foreach name $stale {
  set net [$block findNet $name]
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $loads > 0 } {
      break
    }
    if { [string match scan_link_* [$net getName]] } {
      odb::dbNet_destroy $net
      break
    }
    if { $driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}

# The links between the scan ports and the chains' ends can cross the whole
# core. Each long one gets a BUFx12f every 80 um along an L that crosses the
# SRAM row in the nearest channel, because slew repair alone buffers it with
# weak cells that setup repair then could not mend. The last repeater of a
# scan_out link stands at the port. Every scan_in link gets at least one, since
# a chain that starts beside its port missed hold from scan_in by 2.6 ps once
# routed, with its hold mended only to the flow's margin on estimated wires.
proc restitch_repeat { name driver target at_target minimum channels row_bottom row_top } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  lassign [[$driver getInst] getLocation] x0 y0
  lassign $target x1 y1
  set points [list [list $x0 $y0]]
  if { ($y0 < $row_bottom) != ($y1 < $row_bottom) || ($y0 > $row_top) != ($y1 > $row_top) } {
    set channel [lindex [lsort -command [list apply { { x a b } {
      expr { abs($a - $x) < abs($b - $x) ? -1 : 1 } } } $x0] $channels] 0]
    lappend points [list $channel $y0] [list $channel $y1]
  } else {
    lappend points [list $x1 $y0]
  }
  lappend points [list $x1 $y1]
  set length 0
  for { set index 1 } { $index < [llength $points] } { incr index } {
    lassign [lindex $points $index-1] xa ya
    lassign [lindex $points $index] xb yb
    set length [expr { $length + abs($xb - $xa) + abs($yb - $ya) }]
  }
  set count [expr { max($minimum, int(ceil($length / (80.0 * $dbu))) - 1) }]
  if { $count < 1 } {
    return 0
  }

  set net [$driver getNet]
  $driver disconnect
  set input [odb::dbNet_create $block ${name}_net_0]
  $driver connect $input
  for { set repeater 1 } { $repeater <= $count } { incr repeater } {
    set along [expr { $length * $repeater / ($at_target ? $count : $count + 1) }]
    set index 1
    while { 1 } {
      lassign [lindex $points $index-1] xa ya
      lassign [lindex $points $index] xb yb
      set leg [expr { abs($xb - $xa) + abs($yb - $ya) }]
      if { $along <= $leg || $index == [llength $points] - 1 } {
        break
      }
      set along [expr { $along - $leg }]
      incr index
    }
    set fraction [expr { $leg > 0 ? min(1.0, $along / double($leg)) : 0.0 }]
    set inst [odb::dbInst_create $block $master ${name}_$repeater]
    $inst setLocation [expr { round($xa + ($xb - $xa) * $fraction) }] \
      [expr { round($ya + ($yb - $ya) * $fraction) }]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    if { $repeater < $count } {
      set input [odb::dbNet_create $block ${name}_net_$repeater]
      [$inst findITerm Y] connect $input
    } else {
      [$inst findITerm Y] connect $net
    }
  }
  return $count
}

set macro_spans {}
set row_bottom inf
set row_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_spans [list [$box xMin] [$box xMax]]
    set row_bottom [expr { min($row_bottom, [$box yMin]) }]
    set row_top [expr { max($row_top, [$box yMax]) }]
  }
}
set macro_spans [lsort -integer -index 0 $macro_spans]
set channels {}
for { set index 1 } { $index < [llength $macro_spans] } { incr index } {
  set left [lindex $macro_spans $index-1 1]
  set right [lindex $macro_spans $index 0]
  if { $right - $left > $dbu } {
    lappend channels [expr { ($left + $right) / 2 }]
  }
}

set repeaters 0
for { set index 0 } { $index < $chain_count } { incr index } {
  set head [[lindex $new_chain($index) 0] getLocation]
  set driver [[$block findInst "scan_in_buffer_$index"] findITerm Y]
  incr repeaters [restitch_repeat scan_in_repeater_$index $driver $head 0 1 $channels $row_bottom $row_top]

  set port [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  set port_point [list [expr { ([$port xMin] + [$port xMax]) / 2 }] [expr { ([$port yMin] + [$port yMax]) / 2 }]]
  set driver [[lindex $port_drivers $index] findITerm Y]
  incr repeaters [restitch_repeat scan_out_repeater_$index $driver $port_point 1 0 $channels $row_bottom $row_top]
}
utl::info FLW 549 "Scan restitch: $repeaters repeaters on the links to the scan ports."

# the netlist must now hold exactly the new chains
set chains {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set chain [lindex [restitch_trace $block $index] 0]
  if { $chain ne $new_chain($index) } {
    utl::error FLW 548 "Scan restitch: chain $index in the netlist differs from its new order."
  }
  lappend chains $chain
}

if { $source_file eq $list_file } {
  file copy -force $list_file $place_file
}
set report [open $list_file w]
puts $report "# chain position instance"
for { set index 0 } { $index < $chain_count } { incr index } {
  set chain [lindex $chains $index]
  puts $report "# chain $index: [lindex $clocks $index], [llength $chain] flip-flops"
  set position 0
  foreach flop $chain {
    puts $report "$index $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
}
close $report

restitch_summary after $chains $clocks $dbu
utl::info FLW 542 "Scan restitch: [array size next_stage] synchronizer links kept,\
  $removed scan buffers removed, chain list in $list_file."
