# Repair at global route works from estimated wires, and a few routed nets
# still come out over Liberty's slew limit. The driver of each moves from RVT
# to LVT, whose twin has the same footprint and pin shapes, so its wires stay
# and nothing is routed again. Fill is placed afterwards, so the new flavour
# gets fill of its own kind beside it.
#
# Extraction rewrites the wires of the database that it runs on, and the GDS
# then lost some of them, so the routed layout is extracted and timed in a
# session of its own, which writes out the drivers to swap.
set drivers_file $::env(OBJECTS_DIR)/slew_repair_drivers.txt

if {[info exists ::env(SLEW_REPAIR_TIMING)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_2_route.odb 5_1_grt.sdc

  set spef $::env(OBJECTS_DIR)/5_2_route_extracted.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  set report $::env(REPORTS_DIR)/slew_repair.rpt
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream

  set out [open $drivers_file w]
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set driver [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      puts $out "- $pin_name"
    } else {
      puts $out "[[$driver getInst] getName] $pin_name"
    }
  }
  close $out
  exit
}

# Setup on the extracted layout, at the slow corner alone and with the flow
# constraints as the final report reads them, with the slew swaps in. RVT
# cells on every path under the margin move to LVT, and the paths are timed
# again, until they meet it or no RVT cell is left on them. Routed setup came
# out 13 ps worse than the estimate at global route on an input path into the
# prefill queue's ready register, which this mends without routing again.
set swaps_file $::env(OBJECTS_DIR)/setup_repair_swaps.txt
if {[info exists ::env(SETUP_REPAIR_TIMING)]} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_2_route.odb
  set block [ord::get_db_block]

  set stream [open $drivers_file]
  foreach entry [split [string trim [read $stream]] \n] {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst ne "NULL" && [regexp {^(.+_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} {
      $inst swapMaster [[ord::get_db] findMaster ${stem}L]
    }
  }
  close $stream

  set spef $::env(OBJECTS_DIR)/5_2_route_extracted.spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk_l2]
  set_multicycle_path -hold -end 9 -from [get_ports scan_en] -to [get_clocks clk_l2]
  read_spef $spef

  set margin $::env(ROUTED_SETUP_MARGIN)
  set swaps [dict create]
  utl::info FLW 728 "setup repair: setup WNS [format %.1f [sta::worst_slack -max]] ps before, margin $margin ps"
  for {set pass 0} {$pass < 20 && [sta::worst_slack -max] < $margin} {incr pass} {
    set found 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[regexp {^(.+_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} {
          $inst swapMaster [[ord::get_db] findMaster ${stem}L]
          dict set swaps [$inst getName] ${stem}L
          incr found
        }
      }
    }
    utl::info FLW 725 "setup repair pass $pass: $found cells to LVT,\
      setup WNS [format %.1f [sta::worst_slack -max]] ps"
    if {$found == 0} {
      break
    }
  }
  set out [open $swaps_file w]
  dict for {name master} $swaps {
    puts $out "$name $master"
  }
  close $out
  exit
}

file delete $drivers_file $swaps_file
exec env SLEW_REPAIR_TIMING=1 openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [info script] >@ stdout 2>@ stderr
if {![file exists $drivers_file]} {
  utl::error FLW 721 "slew repair: the timing session wrote no list of drivers"
}

set stream [open $drivers_file]
set drivers {}
foreach entry [split [string trim [read $stream]] \n] {
  if {$entry ne "" && ![dict exists $drivers [lindex $entry 0]]} {
    dict set drivers {*}$entry
  }
}
close $stream

set block [ord::get_db_block]
set swapped 0
set left 0
dict for {name pin_name} $drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]
      || ![regexp {^(.+_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} {
    utl::warn FLW 722 "slew repair: $pin_name over the limit, its driver $name has no LVT twin to take"
    incr left
    continue
  }
  set master [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster ${stem}L]
  utl::info FLW 723 "slew repair: $name $master to ${stem}L for $pin_name"
  incr swapped
}
utl::info FLW 724 "slew repair: $swapped drivers swapped, $left pins left over the limit"

exec env SETUP_REPAIR_TIMING=1 CORNERS=slow openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [info script] >@ stdout 2>@ stderr
if {![file exists $swaps_file]} {
  utl::error FLW 726 "setup repair: the timing session wrote no list of swaps"
}
set stream [open $swaps_file]
set count 0
foreach entry [split [string trim [read $stream]] \n] {
  if {$entry eq ""} {
    continue
  }
  lassign $entry name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr count
}
close $stream
utl::info FLW 727 "setup repair: $count cells moved from RVT to LVT"
