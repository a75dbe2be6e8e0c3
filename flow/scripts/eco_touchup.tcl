# Helpers of the post-route stage, sourced by eco_route.tcl: clock leaf moves before the repairs, snapshots of
# placement and connectivity to find what the edits changed, and timing reports. Nets that change get the resizer's
# wire-load estimate until the next extraction, so every figure printed here is an estimate, and sign-off judges the
# result.

proc eco_is_register {iterm} {
  return [expr {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Registers far from the buffer of their leaf net move to the nearest leaf net of the same tree. The tree builder's
# leaves are named clknet_leaf_N_ROOT, and leaves of one tree are balanced to one another, so a register moved to a
# nearer leaf keeps about its arrival and loses the long leaf wire. On r15's routed database five registers lay 44
# to 56 um from their leaf's buffer, and one of them, on a 48 um leaf wire, broke sign-off's clock pin slew at
# typical (145 ps against 60). A register moves only where the new leaf's buffer is under half its old distance
# and under reach (database units). Returns the moved registers' pins, one line each with the distances.
proc eco_clock_far_sinks_move {block reach} {
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    dict lappend leaves $root [list $net $x $y]
  }
  set moved {}
  dict for {root nets} $leaves {
    foreach entry $nets {
      lassign $entry net driver_x driver_y
      foreach iterm [$net getITerms] {
        if {![eco_is_register $iterm]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance < $reach} {
          continue
        }
        set best ""
        set best_distance $distance
        foreach other $nets {
          lassign $other other_net other_x other_y
          set d [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$other_net ne $net && $d < $best_distance} {
            set best $other_net
            set best_distance $d
          }
        }
        if {$best eq "" || $best_distance >= $distance / 2 || $best_distance >= $reach} {
          puts [format "eco: %s stays on %s, %.1f um from its buffer, no leaf of %s nearer than %.1f um" \
            [$iterm getName] [$net getName] [expr {$distance / 1000.0}] $root [expr {$best_distance / 1000.0}]]
          continue
        }
        $iterm disconnect
        $iterm connect $best
        lappend moved [format "%s from %s (%.1f um) to %s (%.1f um)" [$iterm getName] [$net getName] \
          [expr {$distance / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
      }
    }
  }
  foreach line $moved {
    puts "eco: clock pin $line"
  }
  return $moved
}

# Snapshot of placement and connectivity, to find the nets that an edit touches: each instance's location, master
# and orientation, and each signal net's pins
proc eco_snapshot {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    # A threshold flavour's master has the outline and pins of the others (runs/r14), so a swap between flavours
    # is no change here: it needs no legalisation and no new wire
    regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} footprint
    dict set places [$inst getName] [list {*}[$inst getLocation] $footprint [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return [list $places $pins]
}

# Instances new, resized or moved since a snapshot, and the signal nets whose pins changed or sit on such an instance
proc eco_changes {block places_before pins_before} {
  lassign [eco_snapshot $block] places_after pins_after
  set moved [dict create]
  dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      dict set moved $name 1
    }
  }
  set dirty {}
  dict for {name terms} $pins_after {
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms}]
    if {!$changed} {
      foreach term $terms {
        if {[dict exists $moved [file dirname $term]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend dirty $name
    }
  }
  return [list [dict keys $moved] $dirty]
}

# Removes the wires of the named nets, and returns how many had wires
proc eco_remove_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Detailed routing arguments of the flow, with the stage's own iteration count (ECO_ROUTE_END_ITERATION), and with the
# repair of the grid's vias (REPAIR_PDN_VIA_LAYER) unless repair_pdn_vias is 0
proc eco_detailed_route_args {{repair_pdn_vias 1}} {
  set args ""
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args OR_SEED -or_seed 1
  append_env_var args OR_K -or_k 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var args DISABLE_VIA_GEN -disable_via_gen 0
  if {$repair_pdn_vias} {
    append_env_var args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  }
  append_env_var args ECO_ROUTE_END_ITERATION -droute_end_iter 1
  return $args
}

# Worst slack and violation counts over both corners, printed with a prefix that the logs are searched for
proc eco_report {when {prefix eco}} {
  puts "$prefix: $when, worst over both corners"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "$prefix: $when slew violations [sta::max_slew_violation_count], capacitance violations\
    [sta::max_capacitance_violation_count]"
}
