# comp_engine synthesis settings

# Design sources
design_field = $(if $(1),$(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d[sys.argv[2]] or []))' $(DESIGN_JSON) $(1)))
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(call design_field,files))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_ROOT)/,$(call design_field,inc))
export SDC_FILE = $(PROJECT_ROOT)/constraints/comp_engine.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries and macros
export ADDITIONAL_LEFS = $(TECH_SRAM_LEFS)
export ADDITIONAL_LIBS = $(TECH_SRAM_LIBS)
override export LIB_FILES = $(TECH_SLOW_LIB) $(TECH_SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(TECH_SLOW_LIB) $(TECH_SRAM_LIBS)
export FAST_LIB_FILES = $(TECH_FAST_LIB) $(TECH_SRAM_LIBS)
export DONT_USE_CELLS = $(TECH_DONT_USE_CELLS)
override export TAP_CELL_NAME = $(TECH_TAP_CELL)
export FILL_CELLS = $(TECH_FILL_CELLS)
export CTS_BUF_LIST = $(TECH_CTS_BUF_LIST)

# Synthesis
# Delay-mapping ABC script and no adder map: carry chains come out faster at ss_100C_1v60.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 13333

