# chain length limit and synchronizer names
set chain_limit 500
if { [info exists ::env(SCAN_MAX_LENGTH)] } {
  set chain_limit $::env(SCAN_MAX_LENGTH)
}
set sync_patterns {*sync*}
if { [info exists ::env(SCAN_SYNC_PATTERNS)] } {
  set sync_patterns $::env(SCAN_SYNC_PATTERNS)
}

# Scan flops reached through at most four levels of logic. A port, macro or
# clock gate on the way counts as another load, and the search stops at the
# second load. SI pins and the scan_out ports are skipped, so that the chains
# themselves are not taken for logic once they are stitched.
proc scan_register_loads { net } {
  set registers {}
  set others 0
  set nets [list $net]
  for { set level 0 } { $level < 4 && [llength $nets] > 0 } { incr level } {
    if { $others > 0 || [llength $registers] > 1 } {
      break
    }
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if { ![string match {scan_out\[*} [$bterm getName]] } {
          incr others
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        if { [string match SDFH* $master_name] } {
          if { [lsearch -exact $registers $inst] < 0 } {
            lappend registers $inst
          }
        } elseif { [$master isBlock] || [regexp {^(ICG|DFF|SDFL|DHL|DLL)} $master_name] } {
          incr others
        } else {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return [list $registers $others]
}
