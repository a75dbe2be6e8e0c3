# Reserved M7 tracks, and the supply via stacks that must keep off them
source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
  error "m7_reserve: expected one vertical M7 track pattern"
}
set tracks [$grid getGridX]

# Reserved tracks. Every third vertical M7 track of the router's grid (phase 2, counted
# from the first track at the die origin) is kept free of block wiring. Each one gets a
# routing obstruction exactly one wire wide on the track, so the router keeps its
# neighbours at the normal pitch.
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set free_tracks {}
set reserved 0
set track 0
foreach x $tracks {
  set phase [expr {$track % $::floorplan_m7_period}]
  if {$phase == $::floorplan_m7_reserved_phase} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
    incr reserved
  } elseif {$phase == 0} {
    lappend free_tracks $x
  }
  incr track
}
puts "M7 reservation: $reserved of $track vertical tracks obstructed"

# Stacks run on phase-0 tracks only. A stack's M7 pad is one wire wide and sits on its
# track, and phase-0 tracks are far enough apart for the V6 cut spacing.
proc nearest_free_track {free_tracks x} {
  set best [lindex $free_tracks 0]
  foreach track $free_tracks {
    if {abs($track - $x) < abs($best - $x)} {
      set best $track
    }
  }
  return $best
}

# Default single-cut via above each routing level
foreach via [$tech getVias] {
  if {[$via isDefault]} {
    set ::stack_via([[$via getBottomLayer] getRoutingLevel]) $via
  }
}

# Landing pad on each level between two vias: the vias' own shapes, stretched along the
# layer's direction to its minimum area, which pdngen's stacks miss
foreach level [array names ::stack_via] {
  set layer [$tech findRoutingLayer $level]
  set below [expr {$level - 1}]
  if {![info exists ::stack_via($below)]} {
    continue
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set along 0
  set across [$layer getWidth]
  foreach via [list $::stack_via($below) $::stack_via($level)] {
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        set along [expr {max($along, $horizontal ? [$box getDX] : [$box getDY])}]
        set across [expr {max($across, $horizontal ? [$box getDY] : [$box getDX])}]
      }
    }
  }
  set min_along [expr {int(ceil([$layer getArea] * $dbu * $dbu / $across))}]
  set along [expr {max($along, $min_along + $min_along % 2)}]
  if {$horizontal} {
    set ::stack_pad($level) [list $layer [expr {$along / 2}] [expr {$across / 2}]]
  } else {
    set ::stack_pad($level) [list $layer [expr {$across / 2}] [expr {$along / 2}]]
  }
}

# Single-cut stack from level bottom to level top at (x, y)
proc add_supply_stack {swire x y bottom top} {
  for {set level $bottom} {$level < $top} {incr level} {
    odb::dbSBox_create $swire $::stack_via($level) $x $y STRIPE
  }
  for {set level [expr {$bottom + 1}]} {$level < $top} {incr level} {
    lassign $::stack_pad($level) layer half_x half_y
    odb::dbSBox_create $swire $layer [expr {$x - $half_x}] [expr {$y - $half_y}] \
      [expr {$x + $half_x}] [expr {$y + $half_y}] STRIPE
  }
}

# pdngen's stacks give way to the stacks below (pdn_stacks.tcl)
source [file join [file dirname [info script]] pdn_stacks.tcl]
set removed [remove_pdngen_stack_parts $block]
set m2_level [[$tech findLayer M2] getRoutingLevel]
puts "Supply stacks: $removed pdngen vias and pads removed"

# Supply shapes of each net by layer
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails($net_name) {}
  set m8_straps($net_name) {}
  set m9_straps($net_name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M2 { lappend rails($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        M8 { lappend m8_straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        M9 { lappend m9_straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
}

if {[llength $m9_straps(VDD)] == 0 || [llength $m9_straps(VSS)] == 0} {
  error "m7_reserve: no M9 straps, this hook must run after pdngen (POST_PDN_TCL)"
}
set margin [expr {$dbu / 10}]

# Pin-access strips. Wires turning from the band into an SRAM's pins need the room beside
# its pin edge: in r16 a column of stacks 0.35 um from the pins of banks 6 and 14, and
# the SRAM's own supply stacks just inside the edge, left the router 5 spacing violations
# at the band-facing corners. No stack stands in a strip along the pin edge at the
# band-facing end, unless a rail would otherwise have none.
set strip_width [expr {round($::floorplan_pin_strip_width * $dbu)}]
set strip_length [expr {round($::floorplan_pin_strip_length * $dbu)}]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set pin_strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::floorplan_sram_master} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set end [expr {[$box yMax] < $die_centre_y ? [$box yMax] : [$box yMin]}]
  lappend pin_strips [list [expr {$edge - $strip_width}] [expr {$end - $strip_length}] \
    [expr {$edge + $strip_width}] [expr {$end + $strip_length}]]
}

proc in_pin_strip {strips x y} {
  foreach strip $strips {
    lassign $strip lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      return 1
    }
  }
  return 0
}

# Rails to M9: one stack where each rail crosses a strap of its net
set m4_level [[$tech findLayer M4] getRoutingLevel]
set m8_level [[$tech findLayer M8] getRoutingLevel]
set m9_level [[$tech findLayer M9] getRoutingLevel]
foreach net_name {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set count 0
  set skipped 0
  set kept_in_strip 0
  set strap_tracks {}
  foreach strap $m9_straps($net_name) {
    lassign $strap strap_lx strap_ly strap_ux strap_uy
    lappend strap_tracks [nearest_free_track $free_tracks [expr {($strap_lx + $strap_ux) / 2}]]
  }
  foreach rail $rails($net_name) {
    lassign $rail rail_lx rail_ly rail_ux rail_uy
    set y [expr {($rail_ly + $rail_uy) / 2}]
    set crossings {}
    foreach x $strap_tracks {
      if {$x - $margin >= $rail_lx && $x + $margin <= $rail_ux} {
        lappend crossings $x
      }
    }
    if {[llength $crossings] == 0} {
      error "m7_reserve: $net_name rail at y = [expr {$y / double($dbu)}] um meets no M9 strap of its net"
    }
    set stacks {}
    foreach x $crossings {
      if {[in_pin_strip $pin_strips $x $y]} {
        incr skipped
      } else {
        lappend stacks $x
      }
    }
    if {[llength $stacks] == 0} {
      set stacks [lrange $crossings 0 0]
      incr skipped -1
      incr kept_in_strip
    }
    foreach x $stacks {
      add_supply_stack $swire $x $y $m2_level $m9_level
      incr count
    }
  }
  puts "Supply stacks: $count from M2 rails to M9 on $net_name, $skipped left out beside SRAM pin edges,\
    $kept_in_strip kept there as a rail's only stack"
}

# SRAM stripes to M8: stacks every fourth free track along each M4 stripe that lies
# under an M8 strap of its net
foreach net_name {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::floorplan_sram_master} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
      error "m7_reserve: [$inst getName] is [$inst getOrient], only R0 and MY are handled"
    }
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    set master_width [[$inst getMaster] getWidth]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net_name} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M4"} {
            continue
          }
          if {$mirrored} {
            set stripe_lx [expr {[$box xMin] + $master_width - [$geometry xMax]}]
            set stripe_ux [expr {[$box xMin] + $master_width - [$geometry xMin]}]
          } else {
            set stripe_lx [expr {[$box xMin] + [$geometry xMin]}]
            set stripe_ux [expr {[$box xMin] + [$geometry xMax]}]
          }
          set y [expr {[$box yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
          foreach strap $m8_straps($net_name) {
            lassign $strap strap_lx strap_ly strap_ux strap_uy
            if {$y - $margin / 2 < $strap_ly || $y + $margin / 2 > $strap_uy} {
              continue
            }
            set column 0
            foreach x $free_tracks {
              if {$x - $margin < $stripe_lx || $x + $margin > $stripe_ux
                  || $x < $strap_lx || $x > $strap_ux} {
                continue
              }
              if {$column % 4 == 0 && ![in_pin_strip $pin_strips $x $y]} {
                add_supply_stack $swire $x $y $m4_level $m8_level
                incr count
              }
              incr column
            }
          }
        }
      }
    }
  }
  puts "Supply stacks: $count from SRAM M4 stripes to M8 on $net_name"
}
