# HAND-OFF
# make handoff builds the views and then gathers into one folder what chip
# integration and the foundry get, reads each view back with the tool that
# consumes it and writes the manifest.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks
HANDOFF_VIEWS = $(BUILD_DIR)/views
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func scan bist atspeed

# POWER REPORTS
# The drop and current-density reports are written afresh from the sign-off
# run in SIGNOFF_OUT (reports.mk), which make signoff leaves there. The
# hand-off stops where that run is missing.
IR_REPORT = $(REPORTS_OUT)/ir_report.txt
CURRENT_DENSITY_REPORT = $(REPORTS_OUT)/current_density.txt

# PORT FIGURES
# Inputs are compared by setup and hold slack, outputs by arrival after the
# rising edge of the named clock.
PORT_INPUTS = vin_data[0] vin_data[13] vin_lval vin_fval spi_mosi spi_cs_n
PORT_OUTPUTS = vout_data[0]:clk vout_data[7]:clk vout_de:clk vout_clk:vout_clk spi_miso:spi_sclk

HANDOFF_FILES = $(DESIGN_TOP).gds $(DESIGN_TOP).lef $(DESIGN_TOP).v $(DESIGN_TOP).physical.v $(DESIGN_TOP).pads.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_TOP).$(corner).lib $(DESIGN_TOP).$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(DESIGN_TOP).$(mode).sdc) \
  ir_report.txt current_density.txt $(DESIGN_TOP).patterns.txt $(DESIGN_TOP).atspeed.patterns.txt \
  $(DESIGN_TOP).chains.txt test.rst
HANDOFF_ABS = $(abspath $(HANDOFF_DIR))
HANDOFF_READBACK = $(FLOW) run RUN_SCRIPT=$(abspath flow/readback_$(1).tcl) RUN_LOG_NAME_STEM=8_readback_$(1)_$$corner \
  READBACK_CELL=$(DESIGN_TOP) READBACK_SDC=$(HANDOFF_ABS)/$(DESIGN_TOP).func.sdc \
  READBACK_REPORT=$(HANDOFF_ABS)/checks/readback_$(1).$$corner.txt \
  PORT_TIMING_FILE=$(HANDOFF_ABS)/checks/ports_$(2).$$corner.txt \
  PORT_INPUTS="$(PORT_INPUTS)" PORT_OUTPUTS="$(PORT_OUTPUTS)"

.PHONY: handoff handoff-run

handoff: views
	@$(MAKE) --no-print-directory handoff-run

handoff-run: ir-report current-density-report
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_CHECKS)

	# FILES
	cp $(RESULTS)/final.gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(addprefix $(HANDOFF_VIEWS)/,$(filter $(DESIGN_TOP).%,$(filter-out %.gds %.patterns.txt %.chains.txt,$(HANDOFF_FILES)))) $(HANDOFF_DIR)/
	cp $(IR_REPORT) $(HANDOFF_DIR)/ir_report.txt
	cp $(CURRENT_DENSITY_REPORT) $(HANDOFF_DIR)/current_density.txt
	cp $(ATPG_DIR)/patterns.txt $(HANDOFF_DIR)/$(DESIGN_TOP).patterns.txt
	cp $(ATPG_TRANSITION_DIR)/patterns.txt $(HANDOFF_DIR)/$(DESIGN_TOP).atspeed.patterns.txt
	cp $(RESULTS)/scan_chains.txt $(HANDOFF_DIR)/$(DESIGN_TOP).chains.txt
	cp doc/test.rst $(HANDOFF_DIR)/test.rst

	# READ-BACK
	for corner in $(HANDOFF_CORNERS); do \
	  $(call HANDOFF_READBACK,model,model) READBACK_LEF=$(HANDOFF_ABS)/$(DESIGN_TOP).lef \
	    READBACK_LIBERTY=$(HANDOFF_ABS)/$(DESIGN_TOP).$$corner.lib > /dev/null \
	    || { tail -20 $(BUILD_DIR)/logs/8_readback_model_$$corner.log; exit 1; }; \
	  $(call HANDOFF_READBACK,spef,flat) READBACK_CORNER=$$corner READBACK_NETLIST=$(HANDOFF_ABS)/$(DESIGN_TOP).physical.v \
	    READBACK_SPEF=$(HANDOFF_ABS)/$(DESIGN_TOP).$$corner.spef > /dev/null \
	    || { tail -20 $(BUILD_DIR)/logs/8_readback_spef_$$corner.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/readback_gds.py $(HANDOFF_DIR)/$(DESIGN_TOP).gds --lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	  > $(HANDOFF_CHECKS)/gds.txt 2>&1 || { cat $(HANDOFF_CHECKS)/gds.txt; exit 1; }
	python3 scripts/compare_models.py \
	  $(foreach corner,$(HANDOFF_CORNERS),--pair $(corner) $(HANDOFF_CHECKS)/ports_model.$(corner).txt $(HANDOFF_CHECKS)/ports_flat.$(corner).txt) \
	  > $(HANDOFF_CHECKS)/compare_models.txt 2>&1 || { cat $(HANDOFF_CHECKS)/compare_models.txt; exit 1; }

	python3 tests/atpg/pattern_subset.py $(HANDOFF_DIR)/$(DESIGN_TOP).patterns.txt $(HANDOFF_CHECKS)/patterns \
	  --chains $(HANDOFF_DIR)/$(DESIGN_TOP).chains.txt --netlist $(RESULTS)/6_final.v --check-only \
	  > $(HANDOFF_CHECKS)/patterns.txt 2>&1 || { cat $(HANDOFF_CHECKS)/patterns.txt; exit 1; }
	python3 tests/atpg/pattern_subset.py $(HANDOFF_DIR)/$(DESIGN_TOP).atspeed.patterns.txt $(HANDOFF_CHECKS)/atspeed \
	  --chains $(HANDOFF_DIR)/$(DESIGN_TOP).chains.txt --netlist $(RESULTS)/6_final.v --check-only \
	  > $(HANDOFF_CHECKS)/atspeed_patterns.txt 2>&1 || { cat $(HANDOFF_CHECKS)/atspeed_patterns.txt; exit 1; }

	# MANIFEST
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --require $(HANDOFF_FILES)
