# Implementation flow (OpenROAD-flow-scripts on ASAP7), included by the top Makefile

# A fresh checkout dates every source anew. Sources whose content is unchanged get back the date they had when the
# kept build folder was made (scripts/keep_dates.py), so a stage runs again only when its inputs' content changes.
KEEP_DATES := $(shell python3 scripts/keep_dates.py build/source_dates.json && echo done)
ifneq ($(lastword $(KEEP_DATES)),done)
  $(error scripts/keep_dates.py failed: $(KEEP_DATES))
endif

FLOW_CONFIG := flow/config.mk
FLOW_WORK ?= $(CURDIR)/build/grimma_tlu
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/grimma_tlu/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/grimma_tlu/base
FLOW_CORES ?= 6

# Approved cell list and the don't-use list made from it
CELL_LIST := build/flow/cells.tsv
DONT_USE_LIST := build/flow/dont_use.txt
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

$(CELL_LIST) $(DONT_USE_LIST) &: flow/scripts/approved_cells.py $(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_28_*.lef)
	mkdir -p $(dir $(CELL_LIST))
	python3 flow/scripts/approved_cells.py --platform $(ASAP7_DIR) --cells $(CELL_LIST) --dont-use $(DONT_USE_LIST)

# The platform sets DONT_USE_CELLS after the design configuration, so the list also goes on the command line. The
# flow's makefile runs one job at a time: its floorplan SDC is made by the floorplan step without a rule of its own,
# so with parallel jobs (make -j2 in CI) make stopped on it ("No rule to make target 2_1_floorplan.sdc").
ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) NUM_CORES=$(FLOW_CORES) WORK_HOME=$(FLOW_WORK) \
	DONT_USE_CELLS="$$(cat $(DONT_USE_LIST))"
CELL_REPORT = python3 scripts/cell_report.py --cells $(CELL_LIST) --macro fakeram7_256x32

SYNTH_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb

.PHONY: cell-list synth floorplan place placement cts grt route final route-estimate clock-report rc-correlation views patch

cell-list: $(CELL_LIST) $(DONT_USE_LIST)

synth: cell-list
	$(ORFS) synth
	$(CELL_REPORT) $(SYNTH_NETLIST)

floorplan: synth
	$(ORFS) floorplan

# Through global placement, as run on every landing
place: floorplan
	$(ORFS) $(PLACED_ODB)
	$(CELL_REPORT) $(PLACED_ODB)

# Each stage in a make of its own, with the banned-cell and Vt report of its netlist
placement: floorplan
	$(ORFS) place
	$(CELL_REPORT) $(FLOW_RESULTS)/3_place.odb

cts: placement
	$(ORFS) cts
	$(CELL_REPORT) $(FLOW_RESULTS)/4_cts.odb

grt: cts
	$(ORFS) grt
	$(CELL_REPORT) $(FLOW_RESULTS)/5_1_grt.odb

route: grt
	$(ORFS) route
	$(CELL_REPORT) $(FLOW_RESULTS)/5_route.odb

final: cell-list
	$(ORFS) finish
	$(CELL_REPORT) $(FINAL_ODB)

# Hand-off views: GDS, abstract, a timing model for each corner, netlist, parasitics for each corner and the
# constraints of each mode. The kit's extraction rules hold one model, so sign-off extracts the same parasitics at
# every corner as the flow's 6_final.spef (r12: equal but for the date line), and both corners take that file.
# The libraries are named with their dates, as the flow reads them. A pattern also matched the kit's later
# SIMPLE_RVT_FF, which then replaced the flow's RVT cells in the fast model.
VIEWS := build/views
VIEW_THREADS ?= 3
NLDM := $(ASAP7_DIR)/lib/NLDM
view_liberty = $(foreach vt,LVT RVT SLVT,$(addprefix $(NLDM)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(NLDM)/fakeram7_256x32.lib
write_views = VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_LIBERTY="$(call view_liberty,$(3))" VIEW_RESULTS=$(FLOW_RESULTS) \
	VIEW_DIR=$(VIEWS) VIEW_SDC=flow/sdc/grimma_tlu.sdc \
	openroad -exit -no_splash -threads $(VIEW_THREADS) flow/scripts/write_views.tcl

views:
	test -s $(FINAL_ODB) && test -s $(FLOW_RESULTS)/6_final.spef && test -s $(FLOW_RESULTS)/6_final.gds
	ls $(call view_liberty,SS) $(call view_liberty,FF) > /dev/null
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	$(call write_views,slow,func,SS)
	$(call write_views,fast,func,FF)
	$(call write_views,slow,shift,SS)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/grimma_tlu.gds
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/grimma_tlu_slow.spef
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/grimma_tlu_fast.spef
	ls -l $(VIEWS)

# Global route estimate of the global placement, three congestion iterations (judges floorplan changes)
route-estimate:
	mkdir -p build/route_estimate
	ESTIMATE_ODB=$(PLACED_ODB) ESTIMATE_REPORT=build/route_estimate/congestion.rpt ESTIMATE_ITERATIONS=3 \
	  openroad -exit -no_splash -threads 4 flow/scripts/route_estimate.tcl | tee build/route_estimate/route_estimate.log

# Clock tree and hold buffer report of the tree's database (flow/scripts/clock_report.tcl)
clock-report: cell-list
	test -s $(FLOW_RESULTS)/4_cts.odb
	CLOCK_REPORT_ODB=4_cts.odb CLOCK_REPORT_SDC=4_cts.sdc CLOCK_REPORT_OUT=$(FLOW_WORK)/clock_gates.tsv \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report

# Placement estimate against the extraction of the router's database (flow/scripts/rc_correlation.tcl)
rc-correlation: cell-list
	test -s $(FLOW_RESULTS)/5_2_route_pre_patch.odb && test -s $(FLOW_RESULTS)/eco_before.spef
	RC_ODB=5_2_route_pre_patch.odb RC_SDC=5_1_grt.sdc RC_SPEF=eco_before.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/rc_correlation.tcl RUN_LOG_NAME_STEM=rc_correlation

# Post-route closure stage of make signoff (flow/scripts/eco_route.tcl): extraction of the router's database, then
# one session that makes threshold swaps and the resizer's slew, capacitance and hold repairs on that extraction,
# moves registers far from their leaf's buffer to a nearer leaf, legalises the new cells only, and routes the
# changed nets and those of the router's last violations by an incremental global route and the detailed router over
# the whole database with its wires kept; last, the new database's extraction and timing. The router's database is
# kept as 5_2_route_pre_patch.odb, and the new one (5_5_patched.odb) replaces 5_2_route.odb, the input of the flow's
# fill and finishing steps. The stamp holds the new database's checksum, so the stage runs again only when detailed
# routing has written a new database. On r15's database the stage's session took 36 minutes and 32 GB at 6 threads,
# and its detailed routing went from 288 violations after its first iteration to 2 after its last.
PATCH_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl
PATCH_STAMP := $(FLOW_RESULTS)/5_5_patch.sha1
# Hold misses are repaired to PATCH_HOLD_TARGET ps, first by threshold swaps that keep PATCH_SETUP_RESERVE ps of
# setup, then by the resizer's hold buffers; slew and capacitance keep PATCH_SLEW_MARGIN and PATCH_CAP_MARGIN
# percent, and nets that the resizer leaves over a limit get a buffer at their driver. Registers more than
# PATCH_CLOCK_REACH um from their leaf's buffer move to a nearer leaf whose buffer's clock arrives within
# PATCH_CLOCK_TOLERANCE ps of their own leaf buffer's. When the extraction of the stage's output still shows a slew
# or capacitance violation off the clock nets or negative hold slack (flow/scripts/eco_again.py), the edit phase runs
# once more on that output and its extraction (5_5_patched_1.odb keeps the first round's database). The stage keeps
# the second round's database unless it is worse on routing violations, then negative slack, then slew and
# capacitance violations (eco_again.py --worse). Nothing repairs after the second round's extraction, and sign-off
# judges it.
# The hold target leaves room for the detailed router's moves: on r19's database an endpoint that the stage did not
# touch went from +4.17 ps on the router's extraction to +1.17 ps on the stage's, while the stage's repair had
# estimated +4.1 ps over all endpoints, so the earlier target of 2 ps left 1.2 ps at sign-off. The slew swaps keep
# the same hold slack, so at 6 ps fewer of them are allowed and more slew misses go to repair_design.
PATCH_HOLD_TARGET ?= 6
PATCH_SETUP_RESERVE ?= 5
PATCH_SLEW_MARGIN ?= 5
PATCH_CAP_MARGIN ?= 5
PATCH_CLOCK_REACH ?= 40
PATCH_CLOCK_TOLERANCE ?= 25
PATCH_REROUTE_REPORT = $(FLOW_REPORTS)/5_route_drc.rpt
PATCH_EDIT_VARS = ECO_HOLD_TARGET=$(PATCH_HOLD_TARGET) ECO_SETUP_RESERVE=$(PATCH_SETUP_RESERVE) \
	ECO_SLEW_MARGIN=$(PATCH_SLEW_MARGIN) ECO_CAP_MARGIN=$(PATCH_CAP_MARGIN) ECO_CLOCK_REACH=$(PATCH_CLOCK_REACH) \
	ECO_CLOCK_TOLERANCE=$(PATCH_CLOCK_TOLERANCE)
# A further round routes the nets of the first round's own violation report again too, where the router wrote one
PATCH_ROUND_REPORT = $(FLOW_REPORTS)/eco_route_drc.rpt
PATCH_ROUND_1_REPORT = $(FLOW_REPORTS)/eco_route_drc_1.rpt

patch: cell-list
	test -s $(FLOW_RESULTS)/5_2_route.odb && test -f $(PATCH_REROUTE_REPORT)
	if test -s $(PATCH_STAMP) && sha1sum --quiet -c $(PATCH_STAMP); then echo "patch: already applied"; else \
	  rm -f $(addprefix $(FLOW_RESULTS)/,5_5_patched_1.odb eco_patch_after_2.spef eco_patch_after_2.spef.status) \
	    $(PATCH_ROUND_1_REPORT) && \
	  cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_pre_patch.odb && \
	  ECO_PHASE=extract ECO_INPUT=5_2_route_pre_patch.odb ECO_SPEF=eco_before.spef $(PATCH_RUN) \
	    RUN_LOG_NAME_STEM=5_5_patch_before && \
	  ECO_PHASE=edit ECO_INPUT=5_2_route_pre_patch.odb ECO_SPEF=eco_before.spef ECO_OUTPUT=5_5_patched.odb \
	    ECO_REROUTE_REPORT=$(PATCH_REROUTE_REPORT) $(PATCH_EDIT_VARS) $(PATCH_RUN) RUN_LOG_NAME_STEM=5_5_patch_edit && \
	  ECO_PHASE=extract ECO_INPUT=5_5_patched.odb ECO_SPEF=eco_patch_after.spef $(PATCH_RUN) \
	    RUN_LOG_NAME_STEM=5_5_patch_after && \
	  { python3 flow/scripts/eco_again.py $(FLOW_RESULTS)/eco_patch_after.spef.status; again=$$?; true; } && \
	  if test $$again -eq 0; then \
	    cp $(FLOW_RESULTS)/5_5_patched.odb $(FLOW_RESULTS)/5_5_patched_1.odb && \
	    cp $(PATCH_ROUND_REPORT) $(PATCH_ROUND_1_REPORT) && \
	    ECO_PHASE=edit ECO_INPUT=5_5_patched_1.odb ECO_SPEF=eco_patch_after.spef ECO_OUTPUT=5_5_patched.odb \
	      ECO_REROUTE_REPORT=$$(test -f $(PATCH_ROUND_REPORT) && echo $(PATCH_ROUND_REPORT)) $(PATCH_EDIT_VARS) $(PATCH_RUN) RUN_LOG_NAME_STEM=5_5_patch_edit_2 && \
	    ECO_PHASE=extract ECO_INPUT=5_5_patched.odb ECO_SPEF=eco_patch_after_2.spef $(PATCH_RUN) \
	      RUN_LOG_NAME_STEM=5_5_patch_after_2 && \
	    { python3 flow/scripts/eco_again.py $(FLOW_RESULTS)/eco_patch_after_2.spef.status; test $$? -le 1; } && \
	    { python3 flow/scripts/eco_again.py --worse $(FLOW_RESULTS)/eco_patch_after.spef.status \
	        $(FLOW_RESULTS)/eco_patch_after_2.spef.status $(PATCH_ROUND_1_REPORT) $(PATCH_ROUND_REPORT); \
	      worse=$$?; true; } && \
	    if test $$worse -eq 0; then cp $(FLOW_RESULTS)/5_5_patched_1.odb $(FLOW_RESULTS)/5_5_patched.odb; \
	    else test $$worse -eq 1; fi; \
	  else test $$again -eq 1; fi && \
	  cp $(FLOW_RESULTS)/5_5_patched.odb $(FLOW_RESULTS)/5_2_route.odb && \
	  sha1sum $(FLOW_RESULTS)/5_2_route.odb > $(PATCH_STAMP) || exit 1; fi
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(CELL_REPORT) $(FLOW_RESULTS)/5_route.odb
