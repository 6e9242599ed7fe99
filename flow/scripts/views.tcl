source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
set handoff $::env(HANDOFF_DIR)

write_verilog -remove_cells [find_physical_only_masters] $handoff/bms.v

# The grid promotes only the M9 straps to pins. The M8 straps join them as a
# second port of each supply, and the straps and vias on M8 and M9 are taken
# out of this session's copy of the grid, so that the abstract blocks M1 to M7
# and leaves the upper two layers to the parent's grid.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set port [odb::dbBPin_create [$net get1stBTerm]]
  $port setPlacementStatus FIRM
  set upper {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getBlockVia]
        }
        if { [$via getTopLayer] eq $m8 || [$via getTopLayer] eq $m9 } {
          lappend upper $shape
        }
      } elseif { [$shape getTechLayer] eq $m8 } {
        odb::dbBox_create $port $m8 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        lappend upper $shape
      } elseif { [$shape getTechLayer] eq $m9 } {
        lappend upper $shape
      }
    }
  }
  foreach shape $upper {
    odb::dbSBox_destroy $shape
  }
}
write_abstract_lef -bloat_occupied_layers $handoff/bms.lef
