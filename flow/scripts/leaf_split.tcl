# Far registers of the free-running tree's leaf nets hung on a leaf buffer of their own
#
# The tree builder's automatic clustering of the free-running registers (clk_regs) made leaf nets whose registers lie
# up to 56 um from their buffer (r15: clknet_leaf_31_clk_regs, six registers near x = 21 um and two near x = 69 um).
# The far registers were clocked late through the long leaf wire: two scan hops into synchroniser first stages missed
# hold by up to 21.4 ps at FF and two clock pins missed slew at TT (runs/r15). A smaller cluster diameter for the
# whole tree spread the flops' arrivals instead. Here each register farther than leaf_split_far um from its leaf
# buffer moves to a copy of that buffer, driven from the same net as the buffer and placed at the centre of the far
# registers within leaf_split_group um of the farthest one, so that its clock comes at the leaf level of the same tree.
# Detailed placement at the end of the tree's stage legalizes the copies.

set leaf_split_far 30
set leaf_split_group 20

proc leaf_split_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far_limit [expr {$leaf_split_far * $dbu}]
set group_limit [expr {$leaf_split_group * $dbu}]
set leaf_nets 0
set split_count 0
set split_nets 0
set moved_registers 0
set farthest_before 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_regs [$net getName]]} {
    continue
  }
  incr leaf_nets
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "leaf_split: leaf net [$net getName] has no driver"
  }
  set leaf [$driver getInst]
  lassign [leaf_split_center $driver] leaf_x leaf_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [leaf_split_center $iterm] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    set farthest_before [expr {max($farthest_before, $distance)}]
    if {$distance > $far_limit} {
      lappend far [list $distance $iterm $x $y]
    }
  }
  set far [lsort -real -decreasing -index 0 $far]
  if {[llength $far] > 0} {
    incr split_nets
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] distance first first_x first_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry distance iterm x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $group_limit} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 2]}]
      set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    set copy [odb::dbInst_create $block [$leaf getMaster] "clkbuf_leaf_split_$split_count"]
    set copy_net [odb::dbNet_create $block "clknet_leaf_split_$split_count"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set master [$leaf getMaster]
    set core [$block getCoreArea]
    set x [expr {min(max([$core xMin], $sum_x / [llength $group] - [$master getWidth] / 2), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$core yMin], $sum_y / [llength $group] - [$master getHeight] / 2), [$core yMax] - [$master getHeight])}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach entry $group {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $copy_net
      incr moved_registers
    }
    puts [format "leaf_split: %d registers of %s up to %.1f um from its buffer moved to %s" [llength $group] \
      [$net getName] [expr {double([lindex $group 0 0]) / $dbu}] [$copy getName]]
    incr split_count
  }
}
if {$leaf_nets == 0} {
  error "leaf_split: no leaf net of the free-running tree (clknet_leaf_*_clk_regs) found"
}
puts [format "leaf_split: far registers on %d of %d free-running leaf nets, %d registers moved to %d leaf buffers\
  (farthest register %.1f um from its buffer before)" $split_nets $leaf_nets $moved_registers $split_count \
  [expr {double($farthest_before) / $dbu}]]
