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

file delete $drivers_file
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
