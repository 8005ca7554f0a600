# TIMING MODES
# Every mode is timed at every corner from the tree on.
export MODE_SDC_DIR = $(NACRE_ROOT)/constraints
export TIMING_MODES = func scan bist atspeed

# CLOCK TREE
# Repair waits for the hook after the tree, which taps the SRAM clocks and
# reads the modes.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SRAM_CLOCK_LEAD = 0.7
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_CLOCK_TOLERANCE = 0.08
export SRAM_CLOCK_FIRST_BUFFERS = sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_1
