DESIGN_TOP = nacre_top
BUILD_DIR ?= build/nacre
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC ?= constraints/func.sdc

include tools/tools.mk

RESULTS = $(BUILD_DIR)/results
STAMPS = $(BUILD_DIR)/stamps
STAGE = flow/stage.sh $(STAMPS)

SDC_FILES = $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc))
FLOW_FILES = flow/config.mk $(sort $(wildcard flow/*.tcl)) tools/tools.mk
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(BUILD_DIR)) \
  RESULTS_DIR=$(abspath $(RESULTS)) \
  LOG_DIR=$(abspath $(BUILD_DIR)/logs) \
  REPORTS_DIR=$(abspath $(BUILD_DIR)/reports) \
  OBJECTS_DIR=$(abspath $(BUILD_DIR)/objects) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  SDC_FILE=$(abspath $(SDC))

.PHONY: synth floorplan place grt clean

# SYNTHESIS
synth:
	@$(STAGE) synth "" $(RESULTS)/1_synth.odb $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk \
	  -- $(MAKE) --no-print-directory synth-run

.PHONY: synth-run
synth-run:
	mkdir -p $(RESULTS) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(SYNTH_CMD) -out $(RESULTS)/synth.v -stat $(BUILD_DIR)/reports/synth_stat.txt \
	  > $(BUILD_DIR)/logs/1_1_synth.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/1_1_synth.log; exit 1; }
	cp $(RESULTS)/synth.v $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

# LAYOUT
floorplan: synth
	@$(STAGE) floorplan "" $(RESULTS)/2_floorplan.odb $(RESULTS)/1_2_yosys.v $(SDC_FILES) $(FLOW_FILES) \
	  -- $(FLOW) do-floorplan

place: floorplan
	@$(STAGE) place floorplan $(RESULTS)/3_place.odb $(FLOW_FILES) -- $(FLOW) do-place

grt: place
	@$(STAGE) grt place $(RESULTS)/5_1_grt.odb $(FLOW_FILES) -- $(FLOW) do-cts do-5_1_grt

clean:
	rm -rf $(BUILD_DIR)
