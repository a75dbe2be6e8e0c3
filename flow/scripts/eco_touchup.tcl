# Helpers of the post-route stage, sourced by eco_route.tcl: clock leaf moves before the repairs, snapshots of
# placement and connectivity to find what the edits changed, and timing reports. Nets that change are timed on
# estimated wires until the next extraction, so every figure printed here is an estimate, and sign-off judges the
# result.

proc eco_is_register {iterm} {
  return [expr {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# A far register moves to a leaf of matching arrival. The free-running tree's leaves are not balanced to one another:
# on r15 their median arrivals at SS ran from 298 to 407 ps, because one level-2 net reaches eight leaf buffers 57 to
# 81 um away, so a move by distance alone would have clocked two registers 137 ps earlier. A candidate leaf of the same
# tree (clknet_leaf_N_ROOT) must have its buffer under half the old distance and under reach (database units), and
# its buffer's output must arrive within tolerance (ps, over both corners) of the old leaf buffer's. The move is undone
# if setup at the register's input or output falls under reserve (ps); hold is left to the repair that follows.
# Port registers keep their leaf, since port skew is measured against the mean of all of them, and so does every
# synchroniser stage, whose stage-to-stage hold slack (22 to 69 ps at FF on r15) is less than the leaves' spread.
proc eco_clock_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "eco: no clock arrival at $pin_name"
  }
  return $value
}

proc eco_is_port_register {inst_name} {
  set data [get_pins -quiet $inst_name/D]
  if {$data eq ""} {
    error "eco: no data pin at $inst_name"
  }
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    if {[get_ports -quiet [get_full_name $start]] ne ""} {
      return 1
    }
  }
  foreach pin [get_pins -quiet $inst_name/Q*] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[get_ports -quiet [get_full_name $end]] ne ""} {
        return 1
      }
    }
  }
  return 0
}

proc eco_register_setup {inst_name} {
  set worst 1e9
  set pins {}
  foreach name {D Q QN} {
    lappend pins {*}[get_pins -quiet $inst_name/$name]
  }
  if {[llength $pins] < 2} {
    error "eco: no data and output pins at $inst_name"
  }
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_clock_far_sinks_move {block reach tolerance reserve} {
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
    set arrival [eco_clock_arrival [$driver getName]]
    dict lappend leaves $root [list $net $x $y $arrival]
  }

  set moved {}
  dict for {root nets} $leaves {
    foreach entry $nets {
      lassign $entry net driver_x driver_y driver_arrival
      foreach iterm [$net getITerms] {
        if {![eco_is_register $iterm]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance < $reach} {
          continue
        }
        set inst_name [[$iterm getInst] getName]
        set far [format "%s is %.1f um from the buffer of %s" $inst_name [expr {$distance / 1000.0}] [$net getName]]
        if {[regexp {sync} $inst_name]} {
          puts "eco: $far and stays, a synchroniser stage"
          continue
        }
        if {[eco_is_port_register $inst_name]} {
          puts "eco: $far and stays, a port register"
          continue
        }

        # Nearest leaf of matching arrival
        set best ""
        set best_distance $distance
        foreach other $nets {
          lassign $other other_net other_x other_y other_arrival
          set d [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$other_net ne $net && $d < $best_distance && $d < $distance / 2 && $d < $reach
              && abs($other_arrival - $driver_arrival) <= $tolerance} {
            set best $other_net
            set best_distance $d
            set best_arrival $other_arrival
          }
        }
        if {$best eq ""} {
          puts "eco: $far and stays, no leaf of $root near it within $tolerance ps of its leaf's arrival"
          continue
        }

        set before [eco_register_setup $inst_name]
        $iterm disconnect
        $iterm connect $best
        set after [eco_register_setup $inst_name]
        if {$after < $reserve} {
          $iterm disconnect
          $iterm connect $net
          puts [format "eco: %s and stays, setup %.1f ps on %s" $far $after [$best getName]]
          continue
        }
        lappend moved [format "%s from %s (%.1f um, buffer at %.1f ps) to %s (%.1f um, %.1f ps), setup %.6g to %.6g\
          ps" [$iterm getName] [$net getName] [expr {$distance / 1000.0}] $driver_arrival [$best getName] \
          [expr {$best_distance / 1000.0}] $best_arrival $before $after]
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

# Pins of a net with their slew limit and slew (ps), worst over the corners, read from report_check_types. A net
# whose table can't be read stops the stage.
proc eco_net_slews {net_name} {
  sta::redirect_string_begin
  report_check_types -max_slew -net $net_name -max_count 100000
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin limit slew]} {
      lappend rows [list $pin $limit $slew]
    }
  }
  if {$rows eq ""} {
    error "eco: no slew check read for net $net_name"
  }
  return $rows
}

# Largest ratio of a net's slew to its limit, over its pins: over 1 is a violation
proc eco_net_slew_ratio {net_name} {
  set worst 0
  foreach row [eco_net_slews $net_name] {
    lassign $row pin limit slew
    if {$limit > 0} {
      set worst [expr {max($worst, $slew / $limit)}]
    }
  }
  return $worst
}

# A cell named by DONT_USE_CELLS, whose glob patterns set_dont_use reads as well
proc eco_is_dont_use {master} {
  if {[info exists ::env(DONT_USE_CELLS)]} {
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $master]} {
        return 1
      }
    }
  }
  return 0
}

# Nets still over a slew or capacitance limit once repair_design has run get a buffer at their driver, which then
# drives only the buffer's input. On r18's extraction repair_design found a scan flop's QN net (3 pins, up to 0.3714
# ns at SS) and left it, in both rounds. A buffer leaves the flop and its clock leaf as they are, where a larger flop
# would have its clock net routed again after hold repair. The buffer is sized from the measured net: the smallest
# BUFx4 to BUFx24 in the driver's threshold flavour that DONT_USE_CELLS allows and that has at least one and a half
# times the driver's drive for each unit of the net's slew ratio. Nets driven by a clock cell or a port are left, and
# so is a net from one synchroniser stage to the next, since a buffer there would eat the settling time, and a net
# that would need more than the largest buffer. The caller times the new nets (eco_route.tcl).
# Returns the lines printed for the log, one a net.
proc eco_buffer_limit_nets {} {
  set nets [dict create]
  foreach name [eco_vt_limit_violators] {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  set lines {}
  foreach net [dict keys $nets] {
    set ratio [eco_net_slew_ratio $net]
    set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      lappend lines [format "eco: %s, %.3f of its slew limit, has %d driver pins and is left" $net $ratio \
        [llength $drivers]]
      continue
    }
    set inst [get_full_name [get_cells -of_objects $drivers]]
    set master [get_property [get_cells $inst] ref_name]
    if {[eco_vt_is_clock_cell $inst]} {
      lappend lines [format "eco: %s, %.3f of its slew limit, is driven by the clock cell %s and is left" $net \
        $ratio $inst]
      continue
    }
    set next_stage ""
    if {[regexp {sync} $inst]} {
      foreach load [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
        set load_inst [get_full_name [get_cells -of_objects $load]]
        if {[get_name $load] eq "D" && [regexp {sync} $load_inst]} {
          set next_stage $load_inst
        }
      }
    }
    if {$next_stage ne ""} {
      lappend lines [format "eco: %s, %.3f of its slew limit, joins synchroniser stages %s and %s and is left" \
        $net $ratio $inst $next_stage]
      continue
    }
    set drive 1
    regexp {x([0-9]+)f?_ASAP7} $master -> drive
    set flavour L
    regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour
    set needed [expr {max(4, int(ceil(1.5 * $drive * max($ratio, 1.0))))}]
    set buffer ""
    foreach strength {4 5 6f 8 10 12 12f 16f 24} {
      set candidate BUFx${strength}_ASAP7_75t_$flavour
      if {[string trimright $strength f] >= $needed && ![eco_is_dont_use $candidate]
          && [llength [get_lib_cells -quiet */$candidate]] > 0} {
        set buffer $candidate
        break
      }
    }
    if {$buffer eq ""} {
      lappend lines [format "eco: %s, %.3f of its slew limit, would need an allowed buffer of drive %d and is left" \
        $net $ratio $needed]
      continue
    }
    set block [ord::get_db_block]
    lassign [[sta::sta_to_db_pin $drivers] getAvgXY] found x y
    if {!$found} {
      error "eco: the driver pin of $net has no location"
    }
    set micron [$block getDbUnitsPerMicron]
    set new [insert_buffer -net $net -buffer_cell $buffer -location [list [expr {double($x) / $micron}] \
      [expr {double($y) / $micron}]] -buffer_name eco_limit_buffer -net_name eco_limit_net]
    lappend lines [format "eco: %s, driven by %s (%s) at %.3f of its slew limit, gets %s %s" $net $inst $master \
      $ratio $buffer [get_full_name $new]]
  }
  eco_vt_retime
  return $lines
}

# Pins over a limit (check -max_slew or -max_capacitance) outside the clock nets, which no round of the stage
# repairs, with ports counted as pins
proc eco_limit_count {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
    } elseif {[get_ports -quiet $name] eq ""} {
      error "eco: limit violator '$name' is neither a pin nor a port"
    }
    incr count
  }
  return $count
}
