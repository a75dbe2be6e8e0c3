# SRAM clock pins off the tree builder

# The builder puts SRAM clock pins and clock gates on one macro tree and balances it apart from the
# registers, which left the banks and gated registers 150 to 200 ps away from the free-running flops. The
# pins are taken off here and joined to the register tree's leaf nets in the post-tree hook.
set ::sram_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} {
    error "pre_cts: macro [$inst getName] has no clk pin"
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "pre_cts: clock pin of [$inst getName] is not connected"
  }
  lappend ::sram_clock_pins [list $pin [$net getName]]
  $pin disconnect
}

# Free-running flops on the same root net, whose leaf nets take the SRAM pins after the tree is built
set ::sram_clock_neighbours {}
foreach entry $::sram_clock_pins {
  set net [$block findNet [lindex $entry 1]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend ::sram_clock_neighbours $iterm
    }
  }
  break
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins disconnected, [llength $::sram_clock_neighbours] free-running flops to join"
