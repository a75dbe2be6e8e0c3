# Grimma-TLU on ASAP7, OpenROAD-flow-scripts design configuration

GRIMMA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
FLOORPLAN_DIR := $(GRIMMA_ROOT)/flow/floorplan

export PLATFORM = asap7
export DESIGN_NAME = grimma_tlu
export DESIGN_NICKNAME = grimma_tlu
export WORK_HOME = $(GRIMMA_ROOT)/build/grimma_tlu
export NUM_CORES = 6
export SKIP_REPORT_METRICS = 1

# Sources: the file list of design.json. The SRAM is a blackbox taken from its Liberty view (ADDITIONAL_LIBS);
# the kit's Verilog model is left out, because its parameters do not exist on that blackbox.
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRIMMA_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(GRIMMA_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(GRIMMA_ROOT)/flow/sdc/grimma_tlu.sdc
export GRIMMA_SDC_FILE = $(SDC_FILE)

# SRAM bank macro
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram7_256x32.lib

# Libraries: LVT first (flops, clock buffers, ties), RVT, and SLVT for the replay loop within the 25% cap
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Yield-approved cells. The platform assigns its own list after this file is read, which would bar the scan
# flops and clock gates, so ours is set with override (flow.mk also passes it on the command line).
GRIMMA_DONT_USE_FILE := $(GRIMMA_ROOT)/build/flow/dont_use.txt
ifeq ($(wildcard $(GRIMMA_DONT_USE_FILE)),)
  $(error $(GRIMMA_DONT_USE_FILE) is missing: run make through flow/flow.mk, which builds it)
endif
override export DONT_USE_CELLS = $(strip $(file < $(GRIMMA_DONT_USE_FILE)))

# Synthesis: the stock adder map (FAx1, HAxp5) and yosys's own ABC pass give slow arithmetic at 800 MHz
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Wire parasitics for every stage
export LAYER_PARASITICS_FILE = $(GRIMMA_ROOT)/flow/scripts/set_rc.tcl

# Floorplan: starting size until the floorplan hook sets the outline
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 0.8333
export PRE_FLOORPLAN_TCL = $(GRIMMA_ROOT)/flow/scripts/pre_floorplan.tcl
export GRIMMA_SCAN_SWAP_TCL = $(GRIMMA_ROOT)/flow/scripts/scan_swap.tcl
export GRIMMA_FLOORPLAN_TCL = $(wildcard $(FLOORPLAN_DIR)/floorplan.tcl)
export IO_CONSTRAINTS = $(wildcard $(FLOORPLAN_DIR)/pins.tcl)
export MACRO_PLACEMENT_TCL = $(wildcard $(FLOORPLAN_DIR)/macro_place.tcl)
ifneq ($(wildcard $(FLOORPLAN_DIR)/tapcell.tcl),)
  export TAPCELL_TCL = $(FLOORPLAN_DIR)/tapcell.tcl
endif
ifneq ($(wildcard $(FLOORPLAN_DIR)/pdn.tcl),)
  export PDN_TCL = $(FLOORPLAN_DIR)/pdn.tcl
endif
export POST_PDN_TCL = $(wildcard $(FLOORPLAN_DIR)/m7_reserve.tcl)

# Placement. Timing-driven mode stalled in its first repair (over 15 minutes at overflow 0.63, 60,000
# cells), while repair_design on the placed netlist takes half a minute, so timing is repaired after it.
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 0

# Scan chains are stitched by location once global placement has placed the flops, and the output port
# buffers are put at their pins
export POST_GLOBAL_PLACE_TCL = $(GRIMMA_ROOT)/flow/scripts/post_global_place.tcl

# Clock tree: timing repair runs in our own hook, after the SDC is read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
# Trees on the root nets only: each clock gate drives its local group of registers directly (pre_cts.tcl)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets {clk pclk}
export PRE_CTS_TCL = $(GRIMMA_ROOT)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(GRIMMA_ROOT)/flow/scripts/post_cts.tcl

# Repair at both corners. Hold is repaired after the tree, again on global-route parasitics and last on the
# extraction, so the tree's repair and the patch keep only a small margin; global route keeps its own (below). With
# 15 ps after the tree, most hold buffers went to endpoints that met hold by 0 to 15 ps, such as 1,700 scan hops of
# which 18 missed it (runs/r13).
export HOLD_SLACK_MARGIN = 5
# Hold repair keeps 20 ps of setup slack and setup repair aims for it. Both judge on estimated parasitics, and after
# the post-route stage's routing, hold buffers that repair had placed on setup-critical segments made those paths
# miss setup: the worst, req_valid to u_queue.req_ready, by 171 ps at SS through nine hold buffers while its hold
# slack at FF stood at 124 ps, and the next endpoints by up to 6.6 ps (runs/r10).
export SETUP_SLACK_MARGIN = 20

# Global route. Over the SRAM rows only M6 runs horizontally and M5 and M7 vertically, and the overflow after
# ten iterations lay there and at the pin-edge corners beside them (892 gcell edges, runs/r12), while M6 and M7 were
# 43% and 21% used over the whole die. The platform holds back a quarter of every layer's tracks for pin access;
# M6 and M7 have no cell pins, so they keep 5% back and M5 15% (49 edges on r12's tree, runs/r13).
export PRE_GLOBAL_ROUTE_TCL = $(GRIMMA_ROOT)/flow/scripts/pre_global_route.tcl
export GRIMMA_GRT_LAYER_ADJUSTMENT = M5 0.15 M6 0.05 M7 0.05
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Slew, capacitance, setup and hold are repaired again on global-route parasitics, so that the routed database
# starts close to closure. Placement estimates put the slew of long nets' drivers 23% under the extraction
# (runs/r13), and 79% of r08's slew misses after routing lay within 30% of the limit, so the repairs keep margins.
export SKIP_INCREMENTAL_REPAIR = 0
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
# Global route's own margins (pre_global_route.tcl). With 15% of slew at this stage, r14's routed database had 24
# slew misses, of which threshold swaps repaired 13; the rest needed buffers, so the stage keeps 30% of slew and 20%
# of capacitance. Hold keeps 15 ps: r14's repair at 15 ps left the routed database at -5.8 ps (TNS -22.7 ps), and
# r15's at 20 ps added 7,268 hold buffers (4,815 on scan hops) and 25 minutes, and still left -21.4 ps at 6
# endpoints whose capture clocks ran late on long leaf wires. The post-route stage now buffers the routed misses
# and routes them with the router over the whole database (runs/r16).
export GRIMMA_GRT_HOLD_MARGIN = 15
export GRIMMA_GRT_SLEW_MARGIN = 30
export GRIMMA_GRT_CAP_MARGIN = 20

# Antenna repair after global route found nothing (the kit has no diode cell) and left the stage without routes
# for the parasitic estimate after it (EST-0005), so it is skipped here. The router's own antenna handling and the
# check after detailed routing remain.
export SKIP_ANTENNA_REPAIR = 1

# Detailed routing cut 36,828 violations to 273 in seven iterations and then about four a three-minute iteration
# (runs/r07); r14's ended iteration 20 with 3 (9, 9, 6, 3 over its last four), and r15's iteration 30 with 3. The
# router runs to iteration 30 and stops earlier once it has no violation; the post-route stage routes the nets of
# what is left again.
export DETAILED_ROUTE_END_ITERATION = 30

# The post-route stage's detailed routing over the whole database (flow.mk, target patch)
export ECO_ROUTE_END_ITERATION = 20
