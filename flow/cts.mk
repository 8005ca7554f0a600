# TIMING MODES
# Every mode is timed at every corner from the tree on.
export MODE_SDC_DIR = $(NACRE_ROOT)/constraints/grade135
export TIMING_MODES = func scan bist atspeed

# CLOCK TREE
# Repair waits for the hook after the tree, which taps the SRAM clocks and
# reads the modes.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
# An SRAM's clock-to-output leaves about 0.15 ns of the 135 MHz period, so each
# macro is clocked about 1.2 ns ahead of the registers, and the step fails
# below 1.0 ns. The macro inputs pay for it from their slack.
export SRAM_CLOCK_LEAD = 1.2
export SRAM_CLOCK_LEAD_MIN = 1.0
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
# Repeaters of the SRAM clock spine from the clock root, and the cells that
# delay the register tree behind it.
export SRAM_CLOCK_SPINE_BUFFER = sg13g2_buf_16
export SRAM_CLOCK_SPINE_STEP = 450
export SRAM_CLOCK_TREE_DELAY = sg13g2_buf_4 sg13g2_buf_4
export SRAM_CLOCK_TOLERANCE = 0.08
export SRAM_CLOCK_FIRST_BUFFERS = sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_1
