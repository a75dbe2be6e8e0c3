# Post-route repair on the routed database: slew and capacitance, setup and hold on extracted parasitics at both
# corners, then legalisation and routing of the nets that changed. Run through ORFS's "run" target (flow.mk,
# target eco), which gives it the flow's variables, in three sessions (ECO_PHASE): extract, repair and route.
# ECO_INPUT and ECO_OUTPUT are names in RESULTS_DIR. The repair session writes its database (ECO_OUTPUT) with the
# changed nets' wires removed; the route session reads it (ECO_INPUT) and writes the routed result.
#
# The global-route stage skips timing repair (runs/r07), so this stage is where post-route timing is closed. Each
# figure is printed before and after with the prefix "eco:", and the script stops with an error when a step
# reports one, so a failed repair never writes a database.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_touchup.tcl]
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(GRIMMA_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# Parasitics. Extraction drops the router's patch wires from the session's database, so the database must be
# written before any extraction: the session that repairs reads the SPEF written by a session of its own
# (ECO_PHASE extract), once for each corner (one read serves only the first corner's hold).
define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  eco_read_spef $spef
}
proc eco_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Routing after the repair. The incremental global route (global_route -start_incremental and -end_incremental around
# the repair) had not ended after 48 minutes for 6,761 changed nets with two congestion iterations, or after 25
# minutes with the default 50, on this design's overflow (runs/r08). Keeping the unchanged nets' wires did not help
# either: a plain global route of the nets without wires took two minutes, but the detailed router then worked
# through the whole block again around the kept wires and fell only to 300 violations by iteration 13 (runs/r09).
# So every signal wire goes, a full global route routes the repaired netlist (17.5 minutes, 1,352 overflowing
# edges), and the detailed router starts from no wires, as the main run does. Its iterations fell from 37,785
# violations to 121 by iteration 16, where the main run had 22, at up to 35 minutes an iteration (runs/r10).
proc eco_route {} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of all $destroyed remaining routed nets removed"
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # Detailed routing with the flow's own arguments and the stage's own iteration count
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1 {*}[eco_detailed_route_args]

  if {![design_is_routed]} {
    error "eco: the design has unrouted nets after the repair"
  }
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

  eco_extract eco_after
  eco_report after
}

if {$::env(ECO_PHASE) eq "extract"} {
  eco_extract eco_before
  eco_report before
  exit
}
if {$::env(ECO_PHASE) eq "route"} {
  eco_route
  exit
}
if {$::env(ECO_PHASE) ne "repair"} {
  error "eco: unknown ECO_PHASE '$::env(ECO_PHASE)'"
}
eco_read_spef $::env(RESULTS_DIR)/eco_before.spef
eco_report before

lassign [eco_snapshot $block] places_before pins_before

# Ports and clock tree first, so that the repair times the clocks as they will be (eco_touchup.tcl): a buffer at each
# port that meets logic, and a buffer halfway to each register more than 60 um from its leaf buffer.
puts "eco: [eco_port_buffers $block BUFx4_ASAP7_75t_L] port buffers"
puts "eco: [eco_clock_far_sinks $block [expr {60 * [$block getDbUnitsPerMicron]}] BUFx12_ASAP7_75t_L] far registers buffered"

# Repair, then buffers in front of the hold misses that the resizer leaves, while 100 ps of setup slack remains
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
puts "eco: [eco_hold_touchup $block BUFx2_ASAP7_75t_L 4 100] hold buffers in front of endpoints"
detailed_placement
check_placement -verbose

lassign [eco_changes $block $places_before $pins_before] moved dirty
set touched [eco_remove_wires $block $dirty]
puts "eco: [llength $moved] instances new, resized or moved; wires of $touched nets removed for rerouting"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
