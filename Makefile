# Grimma-TLU build and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

CONFIG := signoff/grimma_tlu.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk
-include mk/model.mk
include mk/handoff.mk

.PHONY: help ci early function model-test reset-order reset-order-faults place-checks route-checks bad-inputs signoff signoff-after-route

help:
	@echo "make ci        checks run on every landing (function, flow through global placement, early sign-off)"
	@echo "make synth     synthesis; make place, cts, route, final for later stages"
	@echo "make signoff   full rebuild to GDS and the whole sign-off run"
	@echo "make model     Murphi models (outside CI)"

# function checks on the sources
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# power-up with presetn at its shortest and rst_n released first, from two sets of two-state power-up values: both
# sides out of reset, and every reset register with the port registers at 1
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_ORDER_POWERUPS := out_of_reset in_reset
reset-order:
	mkdir -p build/reset_order
	iverilog -g2012 -o build/reset_order/sim $(RTL_FILES) tb/sim_models.v tb/reset_order_tb.sv
	for p in $(RESET_ORDER_POWERUPS); do \
	  vvp -n build/reset_order/sim +powerup=$$p | tee build/reset_order/$$p.log; \
	  grep -qx "PASS reset order, power-up $$p" build/reset_order/$$p.log || exit 1; \
	done

# reference model
model-test:
	cd model && python3 -m unittest -q

# Make stops at the first failing step, so the closing line is reached only when all eight passed. CI has the
# machine's 15 cores to itself: the functional checks and the flow through global placement run side by side.
CI_SIGNOFF_CORES := 10
CI_FLOW_CORES := 5
ci:
	$(MAKE) model-test && $(MAKE) reset-order
	$(MAKE) -j2 function place SIGNOFF_CORES=$(CI_SIGNOFF_CORES) FLOW_CORES=$(CI_FLOW_CORES)
	$(MAKE) place-checks && $(MAKE) bad-inputs && $(MAKE) early SIGNOFF_CORES=15
	$(CELL_REPORT) $(SYNTH_NETLIST)
	@echo "ci: 8 passed, 0 failed"

early:
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early

# own checks on the placed and routed databases
place-checks:
	python3 scripts/check_floorplan.py $(PLACED_ODB)

route-checks:
	python3 scripts/check_m7.py $(FINAL_ODB)
	python3 scripts/scan_shift_sim.py $(FLOW_RESULTS)/6_final.v --chains $(FLOW_RESULTS)/scan_chains.tsv --work build/scan_sim
	python3 scripts/reset_xcheck.py $(FLOW_RESULTS)/6_final.v --core-reset-cycles 24 --work build/reset_xcheck
	python3 scripts/reset_xcheck.py $(FLOW_RESULTS)/6_final.v --core-reset-cycles 3 --work build/reset_xcheck_early

# each own check must fail on its planted bad input; the reset-order testbench on one-line RTL faults
BAD := build/bad-inputs
RESET_ORDER_FAULTS := ready_reset_lost fill_tready_reset_lost rsp_valid_reset_lost apb_pready_reset_lost \
  fill_tready_stuck_closed
reset-order-faults:
	mkdir -p $(BAD)
	for f in $(RESET_ORDER_FAULTS); do \
	  d=$(BAD)/reset_order_$$f; \
	  python3 tests/cases/reset_order_faults.py $$f $$d || exit 1; \
	  iverilog -g2012 -o $$d/sim $$(cat $$d/files.txt) tb/sim_models.v tb/reset_order_tb.sv || exit 1; \
	  vvp -n $$d/sim +powerup=in_reset > $$d/sim.log; \
	  ! grep -q "^PASS reset order" $$d/sim.log || exit 1; \
	  grep -qF -- "$$(cat $$d/expect.txt)" $$d/sim.log || exit 1; \
	done

bad-inputs: reset-order-faults
	mkdir -p $(BAD)
	! $(CELL_REPORT) tests/cases/netlist_with_banned_cell.v
	openroad -python -exit -no_splash tests/cases/floorplan_rotated_macro.py $(PLACED_ODB) $(BAD)/rotated.odb
	! python3 scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_1_floorplan.odb $(BAD)/rotated.odb
	openroad -python -exit -no_splash tests/cases/m7_planted_wire.py $(PLACED_ODB) $(BAD)/planted.odb
	! python3 scripts/check_m7.py $(BAD)/planted.odb
	python3 tests/cases/reset_sync_open.py $(SYNTH_NETLIST) $(BAD)/reset_sync_open.v
	! python3 scripts/reset_xcheck.py $(BAD)/reset_sync_open.v --core-reset-cycles 24 --work $(BAD)/reset_xcheck
	GRID_ODB=$(FLOW_RESULTS)/2_4_floorplan_pdn.odb openroad -exit -no_splash -threads 1 \
	  tests/cases/grid_rail_without_strap.tcl > $(BAD)/grid_rail.log 2>&1; test $$? -ne 0
	grep -q "meets no M9 strap of its net" $(BAD)/grid_rail.log

# Detailed routing, the timing patch, the finishing steps and GDS, the views, the own checks, sign-off and the
# hand-off folder with its views check. The steps after routing run in a make of their own, which reads the makefiles
# again when routing has ended. Sign-off and the hand-off run even when an own check fails, and any failure fails the
# target.
signoff: route
	$(MAKE) --no-print-directory signoff-after-route

signoff-after-route: patch final views
	failed=0; $(MAKE) -k --no-print-directory place-checks route-checks || failed=1; \
	  signoff run $(CONFIG) -D work=$(FLOW_WORK) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed=1; \
	  $(MAKE) --no-print-directory handoff || failed=1; \
	  test $$failed -eq 0

# runs/layout.png, the routed design
LAYOUT_ODB ?= $(FINAL_ODB)
layout-image:
	LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_PNG=build/layout_full.png QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/scripts/layout_image.tcl
	convert build/layout_full.png -resize 800x -colors 128 runs/layout.png
