# SRAM rows along the north and south edges
source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# SRAM instances
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::floorplan_sram_master} {
    lappend banks $inst
  }
}
set bank_count [llength $banks]
if {$bank_count != 16} {
  error "macro_place: expected 16 $::floorplan_sram_master instances, found $bank_count"
}

# Bank index from the instance name: the number field that runs 0 to 15 across the banks
set fields [regexp -all -inline {[0-9]+} [[lindex $banks 0] getName]]
set bank_field -1
for {set field 0} {$field < [llength $fields]} {incr field} {
  set values {}
  foreach inst $banks {
    lappend values [lindex [regexp -all -inline {[0-9]+} [$inst getName]] $field]
  }
  set sorted [lsort -integer -unique $values]
  if {[llength $sorted] == $bank_count && [lindex $sorted 0] == 0 \
      && [lindex $sorted end] == $bank_count - 1} {
    set bank_field $field
    break
  }
}
if {$bank_field < 0} {
  error "macro_place: no bank index found in the SRAM instance names"
}
foreach inst $banks {
  set bank_inst([lindex [regexp -all -inline {[0-9]+} [$inst getName]] $bank_field]) $inst
}

# Slots from west to east. Each row holds four back-to-back pairs: the west macro of a
# pair is R0 (pins on its west edge), the east one MY (pins on its east edge), so every
# channel is faced by pins only. The middle channel is the wider centre gap, which on
# the south edge takes the fill, APB, clock, reset and scan pins. The gap ends just
# east of the die centre. The east pair stands one channel from the east edge, which
# leaves an opening of about 46 um in each row between the third and fourth pairs for
# the crossbar and the result and response registers. With the east pair beside that
# opening instead, every wire from the centre to the east end crossed it on M6 alone
# and global route overflowed (runs/r07).
# Positions snap to 0.192 um (three M7 tracks) in x, so every SRAM sits on the same
# phase of the M7 tracks and the two macros of a pair stand 0.088 um apart.
set snap 0.192
set macro_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set macro_step [expr {ceil($macro_width / $snap) * $snap}]
set pair_width [expr {$macro_step + $macro_width}]
set die [$block getDieArea]
set centre [expr {double([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set gap_ux [expr {$centre + $::floorplan_centre_gap_east}]
set gap_lx [expr {$gap_ux - $::floorplan_centre_gap}]
set pair_x(2) [expr {ceil($gap_ux / $snap - 1e-6) * $snap}]
set pair_x(3) [expr {floor(($core_ux - $::floorplan_channel - $pair_width) / $snap + 1e-6) * $snap}]
set pair_x(1) [expr {floor(($gap_lx - $pair_width) / $snap + 1e-6) * $snap}]
set pair_x(0) [expr {floor(($pair_x(1) - $::floorplan_channel - $pair_width) / $snap + 1e-6) * $snap}]
set west_space [expr {$pair_x(0) - $core_lx}]
set east_space [expr {$core_ux - $pair_x(3) - $pair_width}]
if {$west_space < 15.0 || $east_space < $::floorplan_channel - 1.0} {
  error [format "macro_place: %.1f um west and %.1f um east of the SRAM rows, outline too narrow" \
    $west_space $east_space]
}
puts [format "Floorplan: %.1f um west and %.1f um east of the SRAM rows" $west_space $east_space]

# Bank order. In 16-copy mode lanes 2k and 2k+1 read only bank k, and in 4-copy mode
# lanes 8c to 8c+7 read banks 4c to 4c+3. Lanes climb the west and east edges from
# lane 0 at the south, so banks 0 to 7 take the south row and 8 to 15 the north row,
# west to east, and every copy of the 4-copy table fills one half of a row.
# In y the rows snap to the M4 track pitch (0.048 um), so the SRAM pins line up with
# the M4 tracks. That leaves them up to 0.047 um inside the core edge.
for {set bank 0} {$bank < 16} {incr bank} {
  set slot [expr {$bank % 8}]
  set x [expr {$pair_x([expr {$slot / 2}]) + ($slot % 2) * $macro_step}]
  if {$bank < 8} {
    set y [expr {ceil($core_ly / 0.048 - 1e-6) * 0.048}]
  } else {
    set y [expr {floor(($core_uy - $macro_height) / 0.048 + 1e-6) * 0.048}]
  }
  set orient [expr {$slot % 2 ? "MY" : "R0"}]
  set inst $bank_inst($bank)
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set slot_x($slot) $x
  set row_y([expr {$bank / 8}]) $y
  puts [format "Floorplan: bank %2d %s at (%.3f, %.3f) %s" $bank [$inst getName] $x $y $orient]
}

# Halo blockages keep the global placer off the pin edges, where the rows are cut
foreach bank [array names bank_inst] {
  set box [$bank_inst($bank) getBBox]
  set lx [expr {max($core_lx, double([$box xMin]) / $dbu - $::floorplan_macro_halo)}]
  set ly [expr {max($core_ly, double([$box yMin]) / $dbu - $::floorplan_macro_halo)}]
  set ux [expr {min($core_ux, double([$box xMax]) / $dbu + $::floorplan_macro_halo)}]
  set uy [expr {min($core_uy, double([$box yMax]) / $dbu + $::floorplan_macro_halo)}]
  create_blockage -region [list $lx $ly $ux $uy]
}

# The channel between the two west pairs stays half empty for the bank request and data
# registers and their wiring.
# The blockage keeps 0.5 um clear of the row ends inside the halo, because the detailed
# placer counts the end caps under a partial blockage as placed outside the rows.
set inset [expr {$::floorplan_macro_halo + 0.5}]
foreach row {0 1} {
  foreach slot {1} {
    set lx [expr {$slot_x($slot) + $macro_width + $inset}]
    set ux [expr {$slot_x([expr {$slot + 1}]) - $inset}]
    create_blockage -region [list $lx $row_y($row) $ux [expr {$row_y($row) + $macro_height}]] \
      -max_density 50
  }
}
