# comp_engine build

SHELL := /bin/bash
JOBS ?= 8
SIGNOFF_CONFIG ?= signoff/comp_engine.toml

include flow/flow.mk

.PHONY: lint bench function ci ci-early check-flow-cases views signoff clean \
	proofs own-scan-shift own-reset-sim own-clock-tree own-utilization own-stage-margins own-rc-fit

# Lint the RTL with the kit cells as black boxes
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-MULTITOP --top-module comp_engine \
		$(design_files) scripts/lint_cells.v

# Testbench on the RTL through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

# Bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# Proofs that the two surviving mutants change no port
proofs:
	tests/cases/ring_busy_proof/run.sh
	tests/cases/zone_wait_proof/run.sh

# Early sign-off on the globally placed database of ci-flow
ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/ci_early

# Flow checks against deliberately broken floorplans and constraints
check-flow-cases: floorplan
	ODB=$(FLOW_RESULTS)/2_floorplan.odb TECH_DIR=$(FLOW_TECH) WORK=$(FLOW_BUILD_ABS)/tests tests/flow_check_cases.sh

# Every check that CI runs, with a pass and fail count
ci:
	scripts/ci.sh

# Hand-off views from one finish (scripts/views.sh): GDS, abstract LEF, Liberty at ss, tt and ff,
# netlist, SPEF at each corner and the SDC of each mode; build/views/rebuilt holds the forms committed under views/
VIEWS = build/views
views: finish
	RESULTS=$(FLOW_RESULTS) OUT=$(VIEWS) THREADS=$(NUM_CORES) scripts/views.sh

# Project checks that the sign-off command does not make (scripts/own_checks.sh runs them all)
OWN = build/own
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef

own-scan-shift: finish
	scripts/scan_shift.sh $(FLOW_RESULTS)/6_final.v

own-reset-sim:
	scripts/reset_sim.sh

own-clock-tree: finish
	mkdir -p $(OWN)
	status=0; for corner in slow typical fast; do \
	  ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) CORNER=$$corner REPORT=$(OWN)/clock_tree_$$corner.txt \
	    openroad -no_init -threads 4 -exit scripts/clock_tree.tcl || status=1; \
	done; exit $$status

own-utilization: utilization

# The last stage is the routed layout before the ECO stage's repair, with the ECO stage's extraction
ROUTED_SPEF = $(FLOW_BUILD_ABS)/objects/sky130hd/comp_engine/base/5_3_fillcell_slow.spef
own-stage-margins: finish
	mkdir -p $(OWN)/stages
	for stage in place cts grt final; do \
	  spef=; [ $$stage = final ] && spef=$(ROUTED_SPEF); \
	  STAGE=$$stage OUT=$(OWN)/stages/$$stage.slack SPEF=$$spef \
	    openroad -no_init -threads 4 -exit scripts/stage_margins.tcl || exit 1; \
	done
	python3 scripts/stage_margins.py --slacks $(OWN)/stages --margins flow/stage_margins.tcl

# The routed layout before the ECO stage's repair, where every net has its global-route estimate
own-rc-fit: finish
	LAYER_RC=flow/layer_rc.tcl ODB=$(FLOW_RESULTS)/5_3_fillcell.odb openroad -no_init -threads 4 -exit scripts/rc_fit.tcl

# Whole sign-off: the layout, the views, the sign-off command and the project's own checks.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, for a run whose
# figures become the new reference of the record check (a release run after a flow change)
SIGNOFF_FLAGS ?=
signoff: views
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/comp_engine; \
	status=$$?; \
	scripts/own_checks.sh || status=1; \
	exit $$status

clean:
	rm -rf build/*
