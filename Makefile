# comp_engine build

SHELL := /bin/bash
JOBS ?= 8
SIGNOFF_CONFIG ?= signoff/comp_engine.toml

include flow/flow.mk

.PHONY: lint bench function ci ci-early check-flow-cases clean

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

# Early sign-off on the globally placed database of ci-flow
ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/ci_early

# Flow checks against deliberately broken floorplans and constraints
check-flow-cases: floorplan
	ODB=$(FLOW_RESULTS)/2_floorplan.odb TECH_DIR=$(FLOW_TECH) WORK=$(FLOW_BUILD_ABS)/tests tests/flow_check_cases.sh

# Every check that CI runs, with a pass and fail count
ci:
	scripts/ci.sh

clean:
	rm -rf build/*
