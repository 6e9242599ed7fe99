# Repair on the routed layout. Extraction rewrites the wires of the database
# that it runs on, so the layout is extracted and timed in sessions of their
# own, which write out what to change. This session applies it, repairs hold
# and runs the detailed router a second time, which starts from the routes
# in the database and routes only the new nets and those that it has to
# rip up beside them.
set route_in $::env(OBJECTS_DIR)/5_2_route_detailed.odb
set spef $::env(OBJECTS_DIR)/5_2_route_extracted.spef
set slew_file $::env(OBJECTS_DIR)/slew_repair_swaps.txt
set setup_file $::env(OBJECTS_DIR)/setup_repair_swaps.txt

proc apply_swaps {block file} {
  set stream [open $file]
  set entries [split [string trim [read $stream]] \n]
  close $stream
  set count 0
  foreach entry $entries {
    if {$entry eq ""} {
      continue
    }
    set inst [$block findInst [lindex $entry 0]]
    $inst swapMaster [[ord::get_db] findMaster [lindex $entry 1]]
    incr count
  }
  return $count
}

set route_repair_script [file normalize [info script]]
if {[info exists ::env(SLEW_REPAIR_TIMING)] || [info exists ::env(SETUP_REPAIR_TIMING)]} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $route_in
}

# Slew, timed on both corners. The driver of each pin over the limit moves
# one threshold down, RVT to LVT and LVT to SLVT, whose twins have the same
# footprint and pin shapes, so its wires stay. Each pass is timed again and
# a pin that is still over takes the next step.
if {[info exists ::env(SLEW_REPAIR_TIMING)]} {
  set block [ord::get_db_block]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)

  set swaps [dict create]
  set left {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set report $::env(REPORTS_DIR)/slew_repair_$pass.rpt
    report_check_types -max_slew -violators > $report
    set stream [open $report]
    set lines [split [read $stream] \n]
    close $stream

    set stepped {}
    set left {}
    foreach line $lines {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set driver [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        lappend left "$pin_name (no driver)"
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $stepped [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || ![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
        lappend left "$pin_name ($master [$inst getName])"
        continue
      }
      set lower [expr {$flavour eq "R" ? "${stem}L" : "${stem}SL"}]
      $inst swapMaster [[ord::get_db] findMaster $lower]
      dict set stepped [$inst getName] 1
      dict set swaps [$inst getName] [list $lower $pin_name]
      utl::info FLW 723 "slew repair pass $pass: [$inst getName] $master to $lower for $pin_name"
    }
    if {[dict size $stepped] == 0} {
      break
    }
  }
  foreach pin $left {
    utl::warn FLW 722 "slew repair: $pin stays over the limit"
  }

  set out [open $slew_file w]
  dict for {name entry} $swaps {
    puts $out "$name [lindex $entry 0]"
  }
  close $out
  exit
}

# Setup on the extracted layout, at the slow corner alone and with the flow
# constraints as the final report reads them, with the slew swaps in. RVT
# cells on every path under the margin move to LVT, and the paths are timed
# again, until they meet it or no RVT cell is left on them.
if {[info exists ::env(SETUP_REPAIR_TIMING)]} {
  set block [ord::get_db_block]
  apply_swaps $block $slew_file

  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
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
  set out [open $setup_file w]
  dict for {name master} $swaps {
    puts $out "$name $master"
  }
  close $out
  exit
}

proc timing_session {script variable corners} {
  exec env $variable=1 CORNERS=$corners openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $script >@ stdout 2>@ stderr
}

set block [ord::get_db_block]
file delete $slew_file $setup_file
write_db $route_in

timing_session $route_repair_script SLEW_REPAIR_TIMING $::env(CORNERS)
if {![file exists $slew_file]} {
  utl::error FLW 721 "slew repair: the timing session wrote no list of swaps"
}
utl::info FLW 724 "slew repair: [apply_swaps $block $slew_file] drivers moved one or two thresholds down"

timing_session $route_repair_script SETUP_REPAIR_TIMING slow
if {![file exists $setup_file]} {
  utl::error FLW 726 "setup repair: the timing session wrote no list of swaps"
}
utl::info FLW 727 "setup repair: [apply_swaps $block $setup_file] cells moved from RVT to LVT"

# Hold on the extracted layout, both corners and the flow constraints, in
# which scan_en is free, so functional and shift paths are timed together.
# The swaps keep every wire, so the extraction still holds, and only the
# nets of new hold buffers are estimated.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_dont_use $::env(DONT_USE_CELLS)
utl::info FLW 740 "routed hold repair: hold WNS [format %.1f [sta::worst_slack -min]] ps,\
  setup WNS [format %.1f [sta::worst_slack -max]] ps before"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

# only the new buffers are legalized
set held {}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
utl::info FLW 741 "routed hold repair: $added cells added, hold WNS [format %.1f [sta::worst_slack -min]] ps,\
  setup WNS [format %.1f [sta::worst_slack -max]] ps before routing them"

if {$added > 0} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1 {*}$arguments
}
