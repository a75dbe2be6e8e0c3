# Clock nets without their non-default rule

# The tree builder gives its root nets double spacing. With overflow left after the congestion iterations, the
# global router then takes the rule off one clock net at a time and starts all its iterations again, at about
# 25 minutes a round on this block, so the rule is taken off every net before routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_global_route: non-default rule taken off $cleared nets"
