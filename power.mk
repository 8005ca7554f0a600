# SRAM ACCESS POWER
# The bench's workload run on the RTL, with a bound monitor that prints the SRAM enables at every clock edge. The
# script counts the accesses inside the bench's power window and prices them with the SRAM's Liberty.
POWER_DIR = build/power
POWER_MONITOR = tests/power/nacre_sram_access.sv
POWER_RUN = +test=workload
POWER_LOG = $(POWER_DIR)/workload.log
POWER_CORNER ?= typ_1p20V_25C
POWER_LIB = $(SIM_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(POWER_CORNER).lib
POWER_RUN_SECONDS = 900

.PHONY: sram-power sram-power-build

sram-power-build:
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_RTL)" -a -n "$(BENCH_PERIOD_NS)" \
	  || { echo "sram-power: design.json gave no bench top, RTL or clock period"; exit 1; }
	@for file in $(SIM_MODELS) $(POWER_MONITOR) $(POWER_LIB); do \
	  test -f $$file || { echo "sram-power: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)
	@echo "sram-power: building $(BENCH_TOP) with $(POWER_MONITOR) in $(POWER_DIR)"
	@verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(POWER_DIR)/obj \
	  $(BENCH_FILES) $(BENCH_RTL) $(SIM_MODELS) $(POWER_MONITOR) > $(POWER_DIR)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(POWER_DIR)/build.log | head -40; exit 1; }

sram-power: sram-power-build
	@echo "sram-power: running $(POWER_RUN)"
	@status=0; timeout $(POWER_RUN_SECONDS) $(POWER_DIR)/obj/V$(BENCH_TOP) $(POWER_RUN) \
	  +period_ns=$(BENCH_PERIOD_NS) > $(POWER_LOG) 2>&1 || status=$$?; \
	  [ $$status -eq 0 ] || { echo "sram-power: the run ended with exit $$status, see $(POWER_LOG)"; exit 1; }
	@status=0; python3 scripts/sram_power.py $(POWER_LOG) --lib $(POWER_LIB) > $(POWER_DIR)/sram_power.txt \
	  || status=$$?; cat $(POWER_DIR)/sram_power.txt; exit $$status
