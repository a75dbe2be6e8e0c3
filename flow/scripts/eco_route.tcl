# Post-route closure stage on the routed database (ORFS "run" target, flow.mk target patch), in sessions (ECO_PHASE):
#   extract reads ECO_INPUT, writes its extraction (ECO_SPEF) and reports its timing on it, read once for each
#           corner (one read served only the first corner's hold), and writes ECO_SPEF.status, the violation counts
#           and worst hold slack that decide a further round (flow/scripts/eco_again.py); extraction drops the
#           router's patch wires from the session's database, so it runs in a session of its own
#   edit    reads ECO_INPUT and its extraction (ECO_SPEF); moves registers far from their leaf's buffer to a nearer
#           leaf of the same tree, makes threshold swaps (eco_vt_swap.tcl), then the resizer's slew, capacitance and
#           hold repairs for what the swaps leave, legalises the new and resized cells only, destroys the wires of
#           the changed nets and of the nets in the router's violation report (ECO_REROUTE_REPORT), routes them by
#           an incremental global route, and runs the detailed router over the whole database with every other wire
#           kept, which it may move. Writes ECO_OUTPUT. Nets that repair_design leaves over a limit get a buffer at
#           their driver before the hold repair (eco_buffer_limit_nets).
# Routing the changes around held wires instead, which the router cannot move, left 765 routing violations after a
# 38-cell patch (runs/r14). Figures printed before the extraction of ECO_OUTPUT are estimates.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_touchup.tcl]
source [file join [file dirname [info script]] eco_vt_swap.tcl]

# Signal nets named in a detailed router's violation report (net:NAME): their wires are destroyed and routed again
proc eco_report_nets {block report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set names [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of $report is not in the design"
    }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

proc eco_route_timing {} {
  set ::clock_tree_built 1
  source $::env(GRIMMA_SDC_FILE)
  set_propagated_clock [all_clocks]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}

set phase $::env(ECO_PHASE)

if {$phase eq "extract"} {
  load_design $::env(ECO_INPUT) 5_1_grt.sdc
  eco_route_timing
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
  }
  eco_report "$::env(ECO_INPUT) on its extraction"
  # What a further round of the stage would repair, and what judges a round against the one before, read by flow.mk:
  # slew and capacitance violations off the clock nets and the worst hold and setup slack (ps) over both corners
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set status [open $::env(RESULTS_DIR)/$::env(ECO_SPEF).status w]
  puts $status [format "slew %d capacitance %d hold %.2f setup %.2f" [eco_limit_count -max_slew] \
    [eco_limit_count -max_capacitance] $hold $setup]
  close $status
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  exit
}

if {$phase ne "edit"} {
  error "eco: unknown ECO_PHASE '$phase'"
}

load_design $::env(ECO_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]
eco_route_timing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
eco_report before
lassign [eco_snapshot $block] places_before pins_before

# Incremental global routing from the router's guides: only the nets that the edits below change are routed again.
# The stage holds back the same tracks as the main global route (pre_global_route.tcl).
source $::env(FASTROUTE_TCL)
foreach {layer adjustment} $::env(GRIMMA_GRT_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Registers far from their leaf's buffer move to a nearer leaf of the same tree (eco_touchup.tcl)
set far_moved [eco_clock_far_sinks_move $block [expr {$::env(ECO_CLOCK_REACH) * [$block getDbUnitsPerMicron]}] \
  $::env(ECO_CLOCK_TOLERANCE) $::env(ECO_SETUP_RESERVE)]
puts "eco: [llength $far_moved] registers moved to a nearer leaf"
eco_report "after clock leaf moves"

puts "eco: [eco_vt_hold $::env(ECO_HOLD_TARGET) $::env(ECO_SETUP_RESERVE) 4] hold threshold swaps"
eco_report "after hold threshold swaps"
puts "eco: [eco_vt_slew $::env(ECO_HOLD_TARGET)] slew threshold swaps"
eco_report "after slew threshold swaps"

set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_TARGET)
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ECO_CAP_MARGIN)
repair_design_helper
eco_report "after repair_design"
set buffered [eco_buffer_limit_nets]
foreach line $buffered {
  puts $line
}
puts "eco: [llength $buffered] nets over a limit after repair_design"

# A new cell's nets have no wires, and the resizer then times them and its own hold buffers' nets without any
# (left with the extraction, the arrivals at a buffered net's loads read 20 to 46 ps late at FF on a routed gcd
# database, and within 5 ps once estimated). Every net changed so far goes on placement wires until the next
# extraction, and so do the hold repair's changes.
if {![design_is_routed]} {
  est::set_parasitics_src placement
  lassign [eco_changes $block $places_before $pins_before] moved dirty
  foreach name $dirty {
    est::estimate_parasitic_net [get_nets $name]
  }
  eco_vt_retime
  puts "eco: [llength $dirty] changed nets timed on placement wires"
}
eco_report "after buffers on nets over a limit"
repair_timing_helper -hold
eco_report "after hold repair"
global_connect

# Only the new and resized cells move: every cell the edit left alone is locked for the legaliser
lassign [eco_changes $block $places_before $pins_before] moved dirty
set changed [dict create]
foreach name $moved {
  dict set changed $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [eco_changes $block $places_before $pins_before] moved dirty
if {[env_var_exists_and_non_empty ECO_REROUTE_REPORT]} {
  set extra [eco_report_nets $block $::env(ECO_REROUTE_REPORT)]
  puts "eco: [llength $extra] nets of the router's violation report to route again: [join $extra { }]"
  set dirty [lsort -unique [concat $dirty $extra]]
}
set touched [eco_remove_wires $block $dirty]
puts "eco: [llength $moved] instances new, resized or moved; [llength $dirty] nets changed, $touched of them had wires"

global_route -end_incremental -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/eco_route_grt.odb

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}[eco_detailed_route_args 0]
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
