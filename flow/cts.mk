# Clock tree settings

export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Tree buffers
# clkbuf_16 and clkbuf_8 only: at ss_100C_1v60 the smaller clock buffers are slow into the
# trunk wires and leave the clock pins with slow edges. Clusters of 20 registers within 60 um
# keep each leaf buffer's load near 50 fF. The clock gates are split before the tree is
# built (clock_gates.tcl), so the tree builder's balancing of gated against free registers
# needs only one cell level. The clock nets get no double-spaced wiring: it crowded the
# channels between the SRAMs (run grt-1), and with overflow left the global router takes it
# off one net per round of ten iterations (run grt-3).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
	-sink_clustering_size 20 -sink_clustering_max_diameter 60 -apply_ndr none

# Repair in POST_CTS_TCL, after the constraints are read against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.15
export TECH_HOLD_CELLS

# STAGE_MARGINS=1 (flow/flow.mk): estimate wires with the layer RC fit from the clock tree on,
# and repair setup to each stage's margin of flow/stage_margins.tcl (trial margins-1)
ifeq ($(STAGE_MARGINS),1)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
endif

# PCLK_TREE=own (flow/flow.mk): the tree builder builds ring_clk only, and post_cts.tcl builds the
# pclk tree with flow/pclk_tree.tcl
# (without -repair_clock_nets, which would buffer the unbuilt pclk net as a long wire)
ifeq ($(PCLK_TREE),own)
CTS_ARGS := $(filter-out -repair_clock_nets,$(CTS_ARGS)) -clk_nets {ring_clk}
endif
