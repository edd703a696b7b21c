# Physical flow targets, included by the top Makefile

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
NUM_CORES ?= 8
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
DESIGN_JSON ?= $(FLOW_ROOT)/design.json
SIGNOFF_CONFIG ?= signoff/comp_engine.toml

FLOW_BUILD_ABS = $(abspath $(FLOW_BUILD))
FLOW_TECH = $(FLOW_BUILD_ABS)/tech
FLOW_KEYS = $(FLOW_BUILD_ABS)/keys
FLOW_RESULTS = $(FLOW_BUILD_ABS)/results/sky130hd/comp_engine/base
FLOW_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
FLOW_CONFIG = $(FLOW_ROOT)/flow/config.mk
FLOW_PYTHON = python3

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD_ABS) FLOW_HOME=$(FLOW_HOME) \
	PROJECT_ROOT=$(FLOW_ROOT) TECH_DIR=$(FLOW_TECH) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

# RTL files and include folders named in design.json, relative to the project root
design_files := $(if $(wildcard $(DESIGN_JSON)),$(shell $(FLOW_PYTHON) -c 'import glob, json, os, sys; \
	d = json.load(open(sys.argv[1])); root = sys.argv[2]; \
	print(" ".join([os.path.join(root, f) for f in d["files"]] + \
	[f for i in (d.get("inc") or []) for f in sorted(glob.glob(os.path.join(root, i, "*")))]))' \
	$(DESIGN_JSON) $(FLOW_ROOT)))

SRAM_VIEWS = $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8, \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(macro).lef \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
SRAM_GDS = $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8, \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)
KIT_FILES = $(FLOW_PLATFORM)/config.mk $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_VIEWS)

FLOW_HOOKS_FLOORPLAN = $(addprefix $(FLOW_ROOT)/flow/,geometry.tcl patterns.tcl floorplan.tcl pins.tcl scan.tcl \
	macros.tcl tapcell.tcl pdn.tcl routing_layers.tcl)
FLOW_HOOKS_PLACE = $(addprefix $(FLOW_ROOT)/flow/,global_place.tcl band_registers.tcl port_registers.tcl stitch.tcl checks.tcl padding.tcl \
	detail_place_post.tcl)
FLOW_HOOKS_CTS = $(addprefix $(FLOW_ROOT)/flow/,cts.tcl clock_gates.tcl clock_groups.tcl post_cts.tcl clock_pins.tcl sram_clock.tcl pixel_clock.tcl padding.tcl \
	stage_margins.tcl layer_rc.tcl pclk_tree.tcl)
FLOW_HOOKS_GRT = $(addprefix $(FLOW_ROOT)/flow/,global_route.tcl post_global_route.tcl routing_layers.tcl padding.tcl \
	stage_margins.tcl)
SCAN_STITCH ?= 1
FLOW_SETTINGS = SCAN_STITCH=$(SCAN_STITCH)
# Stage margins and the layer RC fit in the clock-tree and global-route repair (flow/cts.mk);
# on by default from run route-3, off (0) for the flow of the release run
STAGE_MARGINS ?= 1
export STAGE_MARGINS
# pclk tree: the flow's own (own, flow/pclk_tree.tcl; the default from trial cts-3) or the
# tree builder's (builder, the tree of runs route-1 to route-3)
PCLK_TREE ?= own
export PCLK_TREE
# Clock gates whose registers' estimated load exceeds this many fF drive them through a clkbuf_8
# (flow/clock_gates.tcl; 0 for none, as in the runs up to route-10)
PCLK_GATE_LOAD_FF ?= 40
export PCLK_GATE_LOAD_FF
# Macro arrangement (flow/geometry.tcl)
FLOORPLAN_VARIANT ?= east
export FLOORPLAN_VARIANT

.PHONY: synth floorplan place cts grt route eco finish check-floorplan check-stitched check-stitched-cases check-place check-floorplan-cases check-place-cases check-fill utilization early ci-flow \
	flow-tech clean-flow FORCE

# Content keys: a stage reruns when its inputs' content changes
$(FLOW_KEYS)/tech.key: FORCE
	@$(FLOW_PYTHON) $(FLOW_ROOT)/flow/stamp.py $@ --files $(FLOW_ROOT)/flow/tech/generate.py $(KIT_FILES)

$(FLOW_KEYS)/synth.key: $(FLOW_KEYS)/tech.key FORCE
	@test -f $(DESIGN_JSON) || { echo "flow: $(DESIGN_JSON) not found"; exit 1; }
	@$(FLOW_PYTHON) $(FLOW_ROOT)/flow/stamp.py $@ --after $(FLOW_KEYS)/tech.key \
		--files $(DESIGN_JSON) $(design_files) $(FLOW_ROOT)/flow/synth.mk

$(FLOW_KEYS)/floorplan.key: $(FLOW_KEYS)/synth.key FORCE
	@$(FLOW_PYTHON) $(FLOW_ROOT)/flow/stamp.py $@ --after $(FLOW_KEYS)/synth.key \
		--files $(FLOW_CONFIG) $(FLOW_ROOT)/constraints/comp_engine.sdc $(FLOW_HOOKS_FLOORPLAN) \
		--text "FLOORPLAN_VARIANT=$(FLOORPLAN_VARIANT)"

$(FLOW_KEYS)/place.key: $(FLOW_KEYS)/floorplan.key FORCE
	@$(FLOW_PYTHON) $(FLOW_ROOT)/flow/stamp.py $@ --after $(FLOW_KEYS)/floorplan.key \
		--files $(FLOW_CONFIG) $(FLOW_HOOKS_PLACE) --text "$(FLOW_SETTINGS)"

$(FLOW_KEYS)/cts.key: $(FLOW_KEYS)/place.key FORCE
	@$(FLOW_PYTHON) $(FLOW_ROOT)/flow/stamp.py $@ --after $(FLOW_KEYS)/place.key \
		--files $(FLOW_ROOT)/flow/cts.mk $(FLOW_ROOT)/constraints/comp_engine.sdc $(FLOW_HOOKS_CTS) \
		--text "STAGE_MARGINS=$(STAGE_MARGINS)" "PCLK_TREE=$(PCLK_TREE)" "PCLK_GATE_LOAD_FF=$(PCLK_GATE_LOAD_FF)"

$(FLOW_KEYS)/grt.key: $(FLOW_KEYS)/cts.key FORCE
	@$(FLOW_PYTHON) $(FLOW_ROOT)/flow/stamp.py $@ --after $(FLOW_KEYS)/cts.key \
		--files $(FLOW_ROOT)/flow/route.mk $(FLOW_HOOKS_GRT) \
		--text "STAGE_MARGINS=$(STAGE_MARGINS)"

$(FLOW_KEYS)/route.key: $(FLOW_KEYS)/grt.key FORCE
	@$(FLOW_PYTHON) $(FLOW_ROOT)/flow/stamp.py $@ --after $(FLOW_KEYS)/grt.key \
		--files $(FLOW_ROOT)/flow/route.mk

$(FLOW_KEYS)/eco.key: $(FLOW_KEYS)/route.key FORCE
	@$(FLOW_PYTHON) $(FLOW_ROOT)/flow/stamp.py $@ --after $(FLOW_KEYS)/route.key \
		--files $(FLOW_ROOT)/flow/route.mk $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/eco_extract.tcl $(FLOW_ROOT)/flow/eco_check.tcl \
		$(FLOW_ROOT)/flow/pixel_trim.tcl /opt/signoff/sdc.tcl \
		$(FLOW_ROOT)/flow/net_names.tcl $(FLOW_ROOT)/flow/routing_layers.tcl \
		$(FLOW_ROOT)/flow/global_route.tcl $(FLOW_ROOT)/flow/padding.tcl \
		--text "ECO_ROUNDS=3"

$(FLOW_KEYS)/finish.key: $(FLOW_KEYS)/eco.key FORCE
	@$(FLOW_PYTHON) $(FLOW_ROOT)/flow/stamp.py $@ --after $(FLOW_KEYS)/eco.key --files $(FLOW_ROOT)/flow/route.mk $(FLOW_ROOT)/flow/net_names.tcl \
		$(FLOW_ROOT)/scripts/gds_fill_layers.py $(FLOW_ROOT)/scripts/gds_fill_check.py $(FLOW_PLATFORM)/sky130hd.lyt $(SRAM_GDS)

# Technology files from the installed kit
$(FLOW_TECH)/tech.mk: $(FLOW_KEYS)/tech.key
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/tech/generate.py --platform-dir $(FLOW_PLATFORM) \
		--pdk-root $(PDK_ROOT) --out $(FLOW_TECH)

flow-tech: $(FLOW_TECH)/tech.mk

# Stages, each saving its databases in the results folder
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_KEYS)/synth.key | $(FLOW_TECH)/tech.mk
	$(ORFS) clean_synth clean_floorplan clean_place
	$(ORFS) synth

# The constraints are read again from the netlist on, so that an SDC edit needs no new synthesis.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_KEYS)/floorplan.key | $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) clean_floorplan clean_place
	cp $(FLOW_ROOT)/constraints/comp_engine.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_KEYS)/place.key | $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) clean_place
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_KEYS)/cts.key | $(FLOW_RESULTS)/3_place.odb
	$(ORFS) clean_cts clean_route clean_finish
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_KEYS)/grt.key | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) clean_route clean_finish
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_KEYS)/route.key | $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS) do-5_2_route do-5_3_fillcell

# Timing ECO on the routed database (flow/eco.tcl) in three rounds: each later round repairs on
# the extraction of the round before it, whose own routes that round could only estimate. In run
# route-6a the second round's routes left 12 slew and 2 capacitance misses at ss on one net; a
# round with nothing to repair copies its input. Each round writes its database only when it
# ends well. The stage's key names the count of rounds, which only this recipe holds.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_KEYS)/eco.key | $(FLOW_RESULTS)/5_3_fillcell.odb
	rm -f $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_5_eco.odb $(FLOW_RESULTS)/5_route.odb
	$(ORFS) clean_finish
	ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco.odb ECO_STEM=5_4_eco \
		$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@test -f $(FLOW_RESULTS)/5_4_eco.odb || { echo "flow: the ECO stage's first round wrote no 5_4_eco.odb"; exit 1; }
	ECO_INPUT=5_4_eco.odb ECO_OUTPUT=5_5_eco.odb ECO_STEM=5_5_eco \
		$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	@test -f $(FLOW_RESULTS)/5_5_eco.odb || { echo "flow: the ECO stage's second round wrote no 5_5_eco.odb"; exit 1; }
	ECO_INPUT=5_5_eco.odb ECO_OUTPUT=5_route.odb ECO_STEM=5_6_eco \
		$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_6_eco
	@test -f $(FLOW_RESULTS)/5_route.odb || { echo "flow: the ECO stage's third round wrote no 5_route.odb"; exit 1; }
	@# A copied database keeps its source's date; date it now so that make sees the stage done
	touch $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-5_route.sdc

# The platform's .lyt maps no fill layer: stream with a copy that puts met1 to met5 fill on the kit's fill layers
$(FLOW_RESULTS)/6_final.gds: $(FLOW_KEYS)/finish.key | $(FLOW_RESULTS)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS) do-finish PRE_FINAL_REPORT_TCL=$(FLOW_ROOT)/flow/net_names.tcl
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/gds_fill_layers.py $(FLOW_PLATFORM)/sky130hd.lyt $(FLOW_TECH)/klayout_fill.lyt
	$(ORFS) do-gds ADDITIONAL_GDS="$(SRAM_GDS)" KLAYOUT_TECH_FILE=$(FLOW_TECH)/klayout_fill.lyt
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/gds_fill_check.py --def $(FLOW_RESULTS)/6_final.def --gds $(FLOW_RESULTS)/6_final.gds \
		|| { rm -f $@; exit 1; }

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_3_fillcell.odb
eco: $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_RESULTS)/6_final.gds

# Project rule checks
utilization: floorplan
	ODB=$(FLOW_RESULTS)/2_floorplan.odb $(OPENROAD) $(FLOW_ROOT)/scripts/utilization.tcl

check-floorplan: floorplan
	ODB=$(FLOW_RESULTS)/2_floorplan.odb FLOW_DIR=$(FLOW_ROOT)/flow TECH_DIR=$(FLOW_TECH) \
		$(OPENROAD) $(FLOW_ROOT)/scripts/floorplan_check.tcl

check-place: place
	ODB=$(FLOW_RESULTS)/3_place.odb FLOW_DIR=$(FLOW_ROOT)/flow TECH_DIR=$(FLOW_TECH) \
		$(OPENROAD) $(FLOW_ROOT)/scripts/floorplan_check.tcl

# Chain rules on the globally placed database of ci-flow, where the chains are stitched
check-stitched:
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb GLOBAL_PLACEMENT=1 FLOW_DIR=$(FLOW_ROOT)/flow TECH_DIR=$(FLOW_TECH) \
		$(OPENROAD) $(FLOW_ROOT)/scripts/floorplan_check.tcl

# Chain rule against a cut chain in the globally placed database
check-stitched-cases:
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb GLOBAL_PLACEMENT=1 CASES='stitched_*' TECH_DIR=$(FLOW_TECH) \
		WORK=$(FLOW_BUILD_ABS)/tests $(FLOW_ROOT)/tests/floorplan_check_cases.sh

# Floorplan check against broken copies of the floorplan
check-floorplan-cases: floorplan
	ODB=$(FLOW_RESULTS)/2_floorplan.odb CASES='floorplan_pin_east floorplan_turned_macro' TECH_DIR=$(FLOW_TECH) \
		WORK=$(FLOW_BUILD_ABS)/tests $(FLOW_ROOT)/tests/floorplan_check_cases.sh

# Read-cone and dout-load rules against a moved multiplexer in the placed database
check-place-cases: place
	ODB=$(FLOW_RESULTS)/3_place.odb CASES=floorplan_moved_mux TECH_DIR=$(FLOW_TECH) \
		WORK=$(FLOW_BUILD_ABS)/tests $(FLOW_ROOT)/tests/floorplan_check_cases.sh

# Constraints and taps of the placed block, against the specification's limits
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# Synthesis to global placement, failing on the flow's own checks
ci-flow: floorplan
	rm -f $(FLOW_RESULTS)/3_place.odb
	$(ORFS) FLOW_STRICT=1 SCAN_STITCH=$(SCAN_STITCH) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Fill in the GDS against the DEF, and the kit's density deck
check-fill: finish
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/gds_fill_check.py --def $(FLOW_RESULTS)/6_final.def --gds $(FLOW_RESULTS)/6_final.gds \
		--density-deck $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/met_min_ca_density.lydrc --work $(FLOW_BUILD_ABS)/fill

clean-flow:
	rm -rf $(FLOW_BUILD_ABS)

FORCE:
