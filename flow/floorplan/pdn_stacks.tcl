# pdngen's supply via stacks, which m7_reserve.tcl replaces with stacks of its own

# Removes every part of pdngen's stacks from the VDD and VSS special wiring of a block and returns the number of
# shapes removed. The grid has no straps on M3 to M7, so every cut from V2 to V7 and every shape on M3 to M7 belongs
# to a stack. On M8 and V8 the rail stacks leave a single cut and a landing pad, which lie beside the single cut and
# pad of m7_reserve.tcl's own stack at the same crossing (28 nm apart, which breaks the deck's V8 width and spacing
# rules); the SRAM grid's M8 straps (1.6 um wide) and its M8-M9 via arrays (many cuts) stay.
#
# m7_reserve.tcl calls it before it builds its own stacks. With keep_own set it runs on a database that already has
# them (one built before this procedure took the V8 parts too): the own stacks are built from the kit's tech vias in
# special wires of their own, and a special wire holding a tech via is left alone. pdngen's remaining wires there
# hold only its straps and generated vias, since m7_reserve.tcl took its V2 to V7 cuts.
proc remove_pdngen_stack_parts {block {keep_own 0}} {
  set tech [[$block getDb] getTech]
  set m2_level [[$tech findLayer M2] getRoutingLevel]
  set m7_level [[$tech findLayer M7] getRoutingLevel]
  set m8_level [[$tech findLayer M8] getRoutingLevel]
  set dbu [$block getDbUnitsPerMicron]
  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set own 0
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getTechVia] ne "NULL"} {
          set own 1
          break
        }
      }
      if {$own && $keep_own} {
        continue
      }
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
          set cuts 0
          foreach via_box [$via getBoxes] {
            if {[[$via_box getTechLayer] getType] eq "CUT"} {
              incr cuts
            }
          }
          set stack_part [expr {($level >= $m2_level && $level <= $m7_level)
                                || ($level == $m8_level && $cuts == 1)}]
        } else {
          set level [[$box getTechLayer] getRoutingLevel]
          set small [expr {[$box getDX] < $dbu && [$box getDY] < $dbu}]
          set stack_part [expr {($level > $m2_level && $level <= $m7_level)
                                || ($level == $m8_level && $small)}]
        }
        if {$stack_part} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  return $removed
}
