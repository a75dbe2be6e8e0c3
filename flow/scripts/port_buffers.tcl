# Output port buffers placed at their pins, after global placement

# The placer may put an output's port buffer anywhere between its register and the pin, since both wires count the
# same. r15 left rsp_valid's buffer 110 um from its pin, and the timing model, which holds the buffer's delay over a
# lumped load, then missed that wire's resistance: its clock-to-output arcs were 18 to 21 ps early (runs/r15). With
# the buffer at its pin the long wire lies ahead of it, inside the arrival the model keeps. The legaliser places the
# buffers where they are put.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
set before 0
set after 0
set farthest 0
set farthest_port ""
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]
      || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  set x [expr {min(max([$core xMin], $pin_x - $width / 2), [$core xMax] - $width)}]
  set y [expr {min(max([$core yMin], $pin_y - $height / 2), [$core yMax] - $height)}]
  $inst setLocation $x $y
  set new_distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
  set before [expr {$before + $distance}]
  set after [expr {$after + $new_distance}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_port [$bterm getName]
  }
  incr moved
}
if {$moved == 0} {
  error "port_buffers: no output port is driven by a placed buffer of its own"
}
puts [format "Port buffers: %d output buffers moved to their pins, %.1f um from the pin on average before (farthest\
  %.1f um, %s), %.1f um after" $moved [expr {double($before) / $dbu / $moved}] [expr {double($farthest) / $dbu}] \
  $farthest_port [expr {double($after) / $dbu / $moved}]]
