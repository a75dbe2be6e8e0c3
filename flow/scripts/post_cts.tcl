# Clock gate balancing, SRAM clock pins, then timing repair

# The constraints are read again with propagated clocks, since port budgets follow the built tree
set ::clock_tree_built 1
source $::env(GRIMMA_SDC_FILE)
estimate_parasitics -placement

# Clock gate balancing. The builder gives each gated net its own tree and puts the gates on one tree
# of their own, so the branch means spread over 80 ps at the slow corner, which the port registers'
# skew limit and the scan hops between branches cannot take. Buffers go in ahead of each early gate,
# one a round, until every branch lies within 12 ps of the latest.
set block [ord::get_db_block]

proc clock_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Clock gate or port above a net, through buffers and inverters
proc clock_branch {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "post_cts: clock net [$net getName] is too deep"
}

# Every gate and flop on the tree
set unclocked {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked] > 0} {
  error "post_cts: [llength $unclocked] clock pins left without a net by the tree builder: [lrange $unclocked 0 9]"
}

set branch_pins [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    set branch [clock_branch [$clock_pin getNet]]
    if {$branch ne "pclk"} {
      dict lappend branch_pins $branch $clock_pin
    }
  }
}
set delay_master BUFx2_ASAP7_75t_L
set delay_count 0
for {set round 0} {$round < 10} {incr round} {
  set means [dict create]
  dict for {branch pins} $branch_pins {
    set sum 0.0
    foreach clock_pin $pins {
      set sum [expr {$sum + [clock_arrival $clock_pin]}]
    }
    dict set means $branch [expr {$sum / [llength $pins]}]
  }
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set early [dict filter $means script {branch mean} {expr {$mean < $target - 12 && $branch ne "clk"}}]
  puts [format "post_cts: balancing round %d, branch means %.0f to %.0f ps, %d early gates" $round \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] [dict size $early]]
  if {[dict size $early] == 0 && [dict get $means clk] >= $target - 12} {
    break
  }
  foreach branch [dict keys $early] {
    set gate [$block findInst $branch]
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins [[$gate findITerm CLK] getName]] \
      -location [lmap value [$gate getLocation] {expr {$value / 1000.0}}] -buffer_name "gate_delay_$delay_count"
    incr delay_count
  }

  # The free-running registers have a tree of their own (net clk_regs), delayed at its root
  set register_root [$block findNet clk_regs]
  if {[dict get $means clk] < $target - 12 && $register_root ne "NULL"} {
    set root_buffer [[$register_root getFirstOutput] getInst]
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins [[$root_buffer findITerm A] getName]] \
      -location [lmap value [$root_buffer getLocation] {expr {$value / 1000.0}}] -buffer_name "gate_delay_$delay_count"
    incr delay_count
  }
  estimate_parasitics -placement
}
puts "post_cts: $delay_count gate delay buffers, free-running branch [format %.0f [dict get $means clk]] ps"

# SRAM clock pins go back on the tree. Each pin gets its own buffer beside it, fed from a free-running
# tree net chosen so that the bank is clocked 45 ps (slow corner) ahead of its address register, because
# the SRAM wants 50 ps of hold on every input. Joined to the nearest leaf instead, a bank was clocked
# 100 ps after its address register, and every SRAM input needed hold repair.
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Free-running tree nets: driven by a buffer whose input traces back to the clk port through buffers only
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  # Nets of the gate delay chains and nets that clock a gate stay as they are, so the balance holds
  if {[string match gate_delay_* [[$driver getInst] getName]]} {
    continue
  }
  set feeds_gate 0
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set feeds_gate 1
    }
  }
  if {!$feeds_gate && [clock_branch $net] eq "clk"} {
    lappend tree_nets [list $net $driver [clock_arrival $driver]]
  }
}

# Nearest net among those whose arrival lies within 15 ps of the closest one to the wanted time
proc sram_clock_source {tree_nets pin wanted} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set closest ""
  foreach candidate $tree_nets {
    set miss [expr {abs($wanted - [lindex $candidate 2])}]
    if {$closest eq "" || $miss < $closest} {
      set closest $miss
    }
  }
  set best ""
  foreach candidate $tree_nets {
    lassign $candidate net driver arrival
    if {abs($wanted - $arrival) > $closest + 15} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set source $net
    }
  }
  if {$best eq ""} {
    error "post_cts: no free-running tree net for [[$pin getInst] getName]"
  }
  return $source
}

set sram_clocks {}
set index 0
foreach entry $::sram_clock_pins {
  set pin [lindex $entry 0]
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y

  # Address register of the bank, through buffers
  set address_net [[$sram findITerm {addr_in[0]}] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set register [[$address_net getFirstOutput] getInst]
    if {![regexp {^(BUF|INV)} [[$register getMaster] getName]]} {
      break
    }
    set address_net [[$register findITerm A] getNet]
  }
  set wanted [expr {[clock_arrival [$register findITerm CLK]] - 45}]

  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$sram getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {$pin_x - 3000}]
  } else {
    set buffer_x [expr {$pin_x + 2000}]
  }
  $buffer setLocation $buffer_x [expr {$pin_y - $pin_y % 270}]
  $buffer setPlacementStatus PLACED

  # Buffer and wire take about 35 ps; the miss is corrected in a second pass below
  [$buffer findITerm A] connect [sram_clock_source $tree_nets $pin [expr {$wanted - 35}]]
  lappend sram_clocks [list $pin $buffer $wanted 35]
  incr index
}
estimate_parasitics -placement

set moved 0
foreach entry $sram_clocks {
  lassign $entry pin buffer wanted offset
  set miss [expr {[clock_arrival $pin] - $wanted}]
  if {abs($miss) > 15} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [sram_clock_source $tree_nets $pin [expr {$wanted - $offset - $miss}]]
    incr moved
  }
}
if {$moved > 0} {
  estimate_parasitics -placement
}
# Banks still early by more than a delay buffer's half get delay buffers ahead of their clock buffer
set sram_delay_count 0
for {set round 0} {$round < 4} {incr round} {
  set inserted 0
  foreach entry $sram_clocks {
    lassign $entry pin buffer wanted offset
    if {[clock_arrival $pin] < $wanted - 12} {
      insert_buffer -buffer_cell $delay_master -load_pins [get_pins [[$buffer findITerm A] getName]] \
        -location [lmap value [$buffer getLocation] {expr {$value / 1000.0}}] -buffer_name "sram_clock_delay_$sram_delay_count"
      incr sram_delay_count
      incr inserted
    }
  }
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "post_cts: $sram_delay_count SRAM clock delay buffers"
foreach entry $sram_clocks {
  lassign $entry pin buffer wanted offset
  puts [format "post_cts: %s clk through %s from %s, %.0f ps against %.0f wanted" [[$pin getInst] getName] \
    [$buffer getName] [[[$buffer findITerm A] getNet] getName] [clock_arrival $pin] $wanted]
}

# Port budgets again, from the balanced tree's mean arrival
source $::env(GRIMMA_SDC_FILE)
estimate_parasitics -placement

# Tree before repair
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

# Slew and capacitance first, since each split gate's enable net now reaches all its copies. Then setup, then hold:
# hold misses first get slower threshold flavours on their paths where setup keeps SETUP_SLACK_MARGIN
# (eco_vt_swap.tcl), which costs no cell, and the resizer's hold buffers take what is left.
repair_design_helper
repair_timing_helper -setup
source [file join [file dirname [info script]] eco_vt_swap.tcl]
puts "post_cts: [eco_vt_hold $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) 4] hold threshold swaps"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
repair_timing_helper -hold

detailed_placement
check_placement -verbose
