# Bad input for the supply stack hook (flow/floorplan/m7_reserve.tcl): a VSS rail piece on M2
# that lies between two VSS straps on M9 and so meets none. The hook must stop on it rather
# than leave the piece unconnected.
#
#   GRID_ODB=build/.../2_4_floorplan_pdn.odb openroad -exit -no_splash tests/cases/grid_rail_without_strap.tcl
#
# The run must fail with "meets no M9 strap". The database is read only; nothing is written.

read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Centres of the VSS straps on M9, and the first VSS rail on M2
set strap_x {}
set rail {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      continue
    }
    switch [[$box getTechLayer] getName] {
      M9 { lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}] }
      M2 {
        if {$rail eq ""} {
          set rail [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
}
set strap_x [lsort -integer -unique $strap_x]
if {[llength $strap_x] < 2 || $rail eq ""} {
  error "grid_rail_without_strap: expected VSS straps on M9 and VSS rails on M2"
}

# A 2 um piece midway between the first two straps, on the first rail's line
set centre [expr {([lindex $strap_x 0] + [lindex $strap_x 1]) / 2}]
set half [expr {$dbu}]
lassign $rail rail_ly rail_uy
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M2] [expr {$centre - $half}] $rail_ly \
  [expr {$centre + $half}] $rail_uy FOLLOWPIN
puts "planted a VSS rail piece on M2 at x = [expr {($centre - $half) / double($dbu)}] to\
  [expr {($centre + $half) / double($dbu)}] um, between the straps at\
  [expr {[lindex $strap_x 0] / double($dbu)}] and [expr {[lindex $strap_x 1] / double($dbu)}] um"

source flow/floorplan/m7_reserve.tcl
puts "grid_rail_without_strap: the hook accepted the planted rail piece"
