proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set handoff $::env(HANDOFF_DIR)
set work $::env(CHECK_DIR)
file mkdir $work

# abstract
read_lef $::env(TECH_LEF)
read_lef $handoff/bms.lef
set master [[ord::get_db] findMaster bms]
if { $master eq "NULL" } {
  fail "no macro bms in $handoff/bms.lef"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr { double([$master getWidth]) / $dbu }]
set height [expr { double([$master getHeight]) / $dbu }]

set edges {}
set layers {}
set buses {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if { [$mterm getSigType] in {POWER GROUND} } {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set supplies $name [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  if { $box eq "" } {
    fail "pin $name has no shape"
  }
  set layer [[$box getTechLayer] getName]
  if { [$box xMin] == 0 } {
    set edge west
  } elseif { [$box xMax] == [$master getWidth] } {
    set edge east
  } elseif { [$box yMin] == 0 } {
    set edge south
  } elseif { [$box yMax] == [$master getHeight] } {
    set edge north
  } else {
    fail "pin $name is off the edges"
  }
  dict incr edges $edge
  dict set layers $edge $layer 1
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> base bit] } {
    dict set buses $base [expr { max($bit, [expr { [dict exists $buses $base] ? [dict get $buses $base] : 0 }]) }]
    dict set directions $base [$mterm getIoType]
  } else {
    dict set buses $name -1
    dict set directions $name [$mterm getIoType]
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  dict set obstructions [[$box getTechLayer] getName] 1
}
puts [format "LEF bms %.3f x %.3f um, %d signal pins" $width $height [tcl::mathop::+ {*}[dict values $edges]]]
foreach edge {north south east west} {
  if { [dict exists $edges $edge] } {
    puts "LEF $edge edge: [dict get $edges $edge] pins on [lsort [dict keys [dict get $layers $edge]]]"
  }
}
foreach supply {VDD VSS} {
  if { ![dict exists $supplies $supply] } {
    fail "no $supply pin"
  }
  puts "LEF $supply on [lsort [dict keys [dict get $supplies $supply]]]"
  if { [lsort [dict keys [dict get $supplies $supply]]] ne {M8 M9} } {
    fail "$supply is not on M8 and M9"
  }
}
set routing {}
foreach layer [dict keys $obstructions] {
  if { [[[[ord::get_db] getTech] findLayer $layer] getType] eq "ROUTING" } {
    lappend routing $layer
  }
}
puts "LEF obstructions: [dict keys $obstructions]"
if { [lsort $routing] ne {M1 M2 M3 M4 M5 M6 M7} } {
  fail "routing obstructions on [lsort $routing], M1 to M7 expected"
}

# timing models, one corner each
define_corners slow fast
read_liberty -corner slow $handoff/bms_slow.lib
read_liberty -corner fast $handoff/bms_fast.lib

# clock insertion as the models give it, rising edge
foreach corner {slow fast} {
  set model [open $handoff/bms_$corner.lib]
  set text [read $model]
  close $model
  foreach clock {clk_l2 clk_reg} {
    set tree {}
    foreach kind {min max} {
      set pattern [string map [list CLOCK $clock KIND $kind] \
        {pin\("CLOCK"\).*?KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
      if { ![regexp $pattern $text -> value] } {
        fail "no $kind clock tree path for $clock in bms_$corner.lib"
      }
      lappend tree [format %.1f $value]
    }
    puts "MODEL $corner $clock clock tree min [lindex $tree 0] ps, max [lindex $tree 1] ps"
  }
}

# an empty top with the block as its only instance
set wrapper [open $work/bms_top.v w]
puts $wrapper "module bms_top ([join [dict keys $buses] {, }]);"
dict for {base msb} $buses {
  set direction [string tolower [dict get $directions $base]]
  if { $msb < 0 } {
    puts $wrapper "  $direction $base;"
  } else {
    puts $wrapper "  $direction \[$msb:0\] $base;"
  }
}
set connections {}
foreach base [dict keys $buses] {
  lappend connections ".$base\($base\)"
}
puts $wrapper "  bms u_bms ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work/bms_top.v
link_design bms_top

set instance [[ord::get_db_block] findInst u_bms]
set unconnected 0
foreach iterm [$instance getITerms] {
  if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL" } {
    incr unconnected
  }
}
set ports [llength [get_pins u_bms/*]]
puts "LINK bms_top: u_bms has $ports pins from the Liberty model, [llength [$instance getITerms]] from the abstract, $unconnected unconnected"
if { $unconnected > 0 } {
  fail "$unconnected pins of u_bms are left unconnected"
}

# Two arcs a corner, under the constraints the block is timed with below:
# the input setup at ev_valid and the clock to output at pf_valid, with no
# source latency, no uncertainty and the block's own output load.
create_clock -name clk_l2 -period $::env(CLK_L2_PERIOD) [get_ports clk_l2]
set_propagated_clock [get_clocks clk_l2]
set_input_delay 0 -clock clk_l2 [get_ports ev_valid]
set_output_delay 0 -clock clk_l2 [get_ports pf_valid]
set_load 8 [get_ports pf_valid]

set arcs [open $work/model_arcs.txt w]
foreach corner {slow fast} {
  set setup [lindex [find_timing_paths -from [get_ports ev_valid] -path_delay max -corner $corner] 0]
  if { $setup eq "" } {
    fail "no setup arc at ev_valid at the $corner corner"
  }
  set requirement [expr { $::env(CLK_L2_PERIOD) - [get_property $setup slack] }]
  set output [lindex [find_timing_paths -to [get_ports pf_valid] -path_delay max -corner $corner] 0]
  if { $output eq "" } {
    fail "no clock to output arc at pf_valid at the $corner corner"
  }
  set arrival [get_property [lindex [get_property $output points] end] arrival]
  puts [format "ARC model %s ev_valid setup %.1f ps, clk_l2 to pf_valid %.1f ps" $corner $requirement $arrival]
  puts $arcs "$corner $requirement $arrival"
  report_checks -from [get_ports ev_valid] -path_delay max -corner $corner
  report_checks -to [get_ports pf_valid] -path_delay max -corner $corner
}
close $arcs
puts "MACRO PASS"
