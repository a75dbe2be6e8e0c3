# Timing repair on global-route parasitics, then a full global route of the repaired netlist (POST_GLOBAL_ROUTE_TCL)
#
# The stock stage repairs between incremental global routes, and on this design's overflow an incremental end had
# not finished after 25 to 48 minutes (runs/r07, runs/r08), so the stage skipped repair and left it to a post-route
# stage that must route the whole block again (runs/r09). Here the repair runs on the global route's parasitics,
# and a plain global route then routes the repaired netlist from scratch, which took 17.5 minutes on the repaired
# routed netlist (runs/r09). Every figure printed with the prefix "grt_repair:" is an estimate on global-route
# parasitics.

source [file join [file dirname [info script]] eco_touchup.tcl]

proc grt_repair {} {
  set block [ord::get_db_block]
  eco_report "before repair" grt_repair

  # The detailed placer's grid is built only by a placement command: without it, the first inserted buffer's
  # legalisation divided by zero (SIGFPE in Opendp::pointOffMacro). The cells are legal, so nothing moves here.
  detailed_placement

  puts "grt_repair: [eco_port_buffers $block BUFx4_ASAP7_75t_L] port buffers"
  puts "grt_repair: [eco_clock_far_sinks $block [expr {60 * [$block getDbUnitsPerMicron]}] BUFx12_ASAP7_75t_L]\
    far registers buffered"
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
  puts "grt_repair: [eco_hold_touchup $block BUFx2_ASAP7_75t_L 4 100] hold buffers in front of endpoints"
  detailed_placement
  check_placement -verbose

  # Full global route of the repaired netlist, with the stage's own arguments
  grimma_stock_global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  estimate_parasitics -global_routing
  eco_report "after repair and global route" grt_repair
  write_guides $::env(RESULTS_DIR)/route.guide
}

grt_repair
