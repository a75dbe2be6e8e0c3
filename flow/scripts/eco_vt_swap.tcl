# Threshold-voltage swaps on a routed database, sourced by eco_route.tcl. The kit's three flavours of a cell (SLVT,
# LVT, RVT) have the same outline and pins and differ only in their implant layers, so a swap changes no wire and
# needs no routing. Timing is the session's own, on the extraction that the session has read, so every figure here
# is an estimate until the stage extracts its result.

# The flavour of a master one step slower or faster, or "" past the last (SLVT -> LVT -> RVT)
proc eco_vt_step {master_name direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> base flavour]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $base[lindex $order $index]
}

# Worst slack of an instance's output pins over every corner, for setup (max) or hold (min); a pin without a
# constrained path counts as a large slack
proc eco_vt_output_slack {inst_name min_max} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_vt_is_clock_cell {inst_name} {
  set master [get_property [get_cells $inst_name] ref_name]
  if {[regexp {^(ICG|CKINV)} $master]} {
    return 1
  }
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Hold misses at or below target (ps) are met by swapping cells on the worst path to each endpoint to a slower
# flavour, while the swapped cell's outputs keep at least setup_reserve (ps) of setup slack over every corner. A swap
# that takes a cell's setup slack below the reserve is undone. The registers that launch a path are candidates too,
# clock cells are not. Returns the number of swaps kept.
proc eco_vt_hold {target setup_reserve rounds} {
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    # Path objects do not outlive a netlist edit, so only names are kept across swaps
    set end_pins {}
    foreach end $ends {
      lappend end_pins [get_full_name [$end pin]]
    }
    set round_swaps 0
    set tried 0
    foreach end_pin $end_pins {
      set slack [get_property [get_pins $end_pin] slack_min]
      if {$slack eq "" || $slack >= $target} {
        continue
      }
      incr tried
      set path_insts {}
      foreach end [find_timing_paths -path_delay min -to [get_pins $end_pin] -group_path_count 1] {
        foreach pin [[$end path] pins] {
          if {[get_property $pin direction] eq "output"} {
            lappend path_insts [get_full_name [get_cells -of_objects $pin]]
          }
        }
      }
      # Candidates: every cell with an output on the path, most setup slack first
      set candidates {}
      foreach inst $path_insts {
        if {[eco_vt_is_clock_cell $inst]} {
          continue
        }
        lappend candidates [list $inst [eco_vt_output_slack $inst max]]
      }
      foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set inst [lindex $candidate 0]
        while {1} {
          set old [get_property [get_cells $inst] ref_name]
          set new [eco_vt_step $old slower]
          if {$new eq "" || [llength [get_lib_cells -quiet */$new]] == 0} {
            break
          }
          replace_cell $inst $new
          if {[eco_vt_output_slack $inst max] < $setup_reserve} {
            replace_cell $inst $old
            break
          }
          incr round_swaps
          if {[get_property [get_pins $end_pin] slack_min] >= $target} {
            break
          }
        }
        if {[get_property [get_pins $end_pin] slack_min] >= $target} {
          break
        }
      }
    }
    incr swaps $round_swaps
    puts "eco: threshold swap round $round, [llength $ends] endpoints below $target ps, $tried tried, $round_swaps\
      cells swapped to a slower flavour"
    if {$round_swaps == 0} {
      break
    }
  }
  eco_vt_retime
  return $swaps
}

# After replace_cell, report_worst_slack kept a stale worst setup slack (-870.6 ps, where every path group reported
# +36.1 ps, on r13's routed database), so the delays are computed again from the start after the swaps
proc eco_vt_retime {} {
  sta::delays_invalid
}

# Drivers of pins over their slew or capacitance limit are swapped to a faster flavour while their outputs keep at
# least hold_reserve (ps) of hold slack over every corner. Returns the number of swaps kept.
# Pins over their slew or capacitance limit, read from report_check_types: each violation line starts with the pin
# or port name and ends with (VIOLATED). Ports are printed and left out.
proc eco_vt_limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
      if {[get_pins -quiet $name] ne ""} {
        lappend pins $name
      } elseif {[get_ports -quiet $name] ne ""} {
        puts "eco: port $name is over a limit and is left"
      } else {
        error "eco: limit violator '$name' is neither a pin nor a port"
      }
    }
  }
  return [lsort -unique $pins]
}

proc eco_vt_slew {hold_reserve} {
  set swaps 0
  set drivers {}
  foreach name [eco_vt_limit_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco: slew violator '$name' is not a pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  foreach inst [lsort -unique $drivers] {
    if {[eco_vt_is_clock_cell $inst]} {
      continue
    }
    while {1} {
      set old [get_property [get_cells $inst] ref_name]
      set new [eco_vt_step $old faster]
      if {$new eq "" || [llength [get_lib_cells -quiet */$new]] == 0} {
        break
      }
      replace_cell $inst $new
      if {[eco_vt_output_slack $inst min] < $hold_reserve} {
        replace_cell $inst $old
        break
      }
      incr swaps
    }
  }
  eco_vt_retime
  return $swaps
}
