# CLOCK GATING
CLOCK_GATING_DIR ?= build/cg
CLOCK_GATING_NETLIST ?= $(BUILD_DIR)/results/synth.v

.PHONY: clock-gating
clock-gating:
	mkdir -p $(CLOCK_GATING_DIR)
	python3 scripts/clock_gating.py $(CLOCK_GATING_NETLIST) > $(CLOCK_GATING_DIR)/clock_gating.txt; \
	  status=$$?; cat $(CLOCK_GATING_DIR)/clock_gating.txt; exit $$status
