# SCAN SHIFT SIMULATION
SCAN_DIR = build/scan
SCAN_STAGE ?= 6_final
SCAN_CHAINS = $(RESULTS)/scan_chains.txt
SCAN_THREADS = 4
SCAN_SEED ?= 1
SCAN_RUN_SECONDS = 1800
SCAN_CUT_CHAIN ?= 3

SCAN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS = $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(SCAN_KIT)/sg13g2_io/verilog/sg13g2_io.v \
              $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
              $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The routed netlist is the default. SCAN_STAGE=5_route or 3_place writes that
# stage's netlist out of its database instead.
SCAN_STAGES = 6_final 5_route 3_place
SCAN_NETLIST = $(if $(filter 6_final,$(SCAN_STAGE)),$(RESULTS)/6_final.v,$(SCAN_DIR)/$(SCAN_STAGE).v)

$(SCAN_DIR)/5_route.v $(SCAN_DIR)/3_place.v: $(SCAN_DIR)/%.v: $(RESULTS)/%.odb flow/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	ODB_FILE=$< NETLIST_FILE=$@ $(OPENROAD_EXE) -no_init -no_splash -exit flow/write_netlist.tcl \
	  > $(SCAN_DIR)/$*_netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/$*_netlist.log; rm -f $@; exit 1; }

scan_inputs = test -n "$(filter $(SCAN_STAGE),$(SCAN_STAGES))" \
    || { echo "scan: SCAN_STAGE must be one of $(SCAN_STAGES)"; exit 1; }; \
  command -v poppy > /dev/null || { echo "scan: the simulator poppy is not installed"; exit 1; }; \
  for file in $(SCAN_MODELS) $(SCAN_CHAINS) $(SCAN_NETLIST); do \
    test -f $$file || { echo "scan: $$file is missing"; exit 1; }; \
  done

# One run of the bench: $(call scan_run,FOLDER,NETLIST,LABEL) leaves the exit
# status in $$status and the log in FOLDER/sim.log. The run has no delays
# (-nospecify), so it checks the order and joins of each chain; shift timing
# is left to static analysis.
scan_run = rm -rf $(1)/cache && mkdir -p $(1) \
  && python3 tests/scan/scan_chains.py include $(SCAN_CHAINS) $(2) $(1)/scan_chains.svh > $(1)/chains.log \
  || { cat $(1)/chains.log; exit 1; }; \
  start=$$(date +%s); \
  timeout $(SCAN_RUN_SECONDS) poppy sim --top nacre_scan_tb --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
    --cache $(1)/cache -nospecify +incdir+$(1) tests/scan/nacre_scan_tb.sv $(2) $(SCAN_MODELS) \
    +seed=$(SCAN_SEED) +netlist_stage=$(3) > $(1)/sim.log 2>&1; status=$$?; \
  echo "scan: $(2) simulated in $$(( $$(date +%s) - start )) s, exit $$status, log $(1)/sim.log"; \
  if [ $$status -eq 124 ]; then echo "scan: the simulator was stopped after $(SCAN_RUN_SECONDS) s"; fi; \
  grep -E '^(chain [0-9]+ (PASS|FAIL)|SCAN (PASS|FAIL))' $(1)/sim.log; \
  grep -qE '^SCAN (PASS|FAIL)$$' $(1)/sim.log || grep -v '^chain ' $(1)/sim.log | head -n 20

.PHONY: scan-sim scan-sim-selftest

scan-sim: $(filter $(SCAN_DIR)/5_route.v $(SCAN_DIR)/3_place.v,$(SCAN_NETLIST))
	@$(scan_inputs)
	@$(call scan_run,$(SCAN_DIR)/$(SCAN_STAGE),$(SCAN_NETLIST),$(SCAN_STAGE)); \
	if [ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(SCAN_DIR)/$(SCAN_STAGE)/sim.log \
	  && ! grep -q 'SCAN FAIL' $(SCAN_DIR)/$(SCAN_STAGE)/sim.log; then \
	  echo "scan-sim: passed on $(SCAN_STAGE)"; \
	else \
	  echo "scan-sim: failed on $(SCAN_STAGE)"; exit 1; \
	fi

# The same bench on a copy of the netlist with one chain cut in the middle
# must fail on that chain and pass the other seven.
SCAN_CUT_DIR = $(SCAN_DIR)/selftest
SCAN_CUT_NETLIST = $(SCAN_CUT_DIR)/nacre_top_cut.v

scan-sim-selftest: $(filter $(SCAN_DIR)/5_route.v $(SCAN_DIR)/3_place.v,$(SCAN_NETLIST))
	@$(scan_inputs)
	@mkdir -p $(SCAN_CUT_DIR) && python3 tests/scan/scan_chains.py break $(SCAN_CHAINS) $(SCAN_NETLIST) \
	  $(SCAN_CUT_NETLIST) --chain $(SCAN_CUT_CHAIN)
	@$(call scan_run,$(SCAN_CUT_DIR),$(SCAN_CUT_NETLIST),$(SCAN_STAGE)_chain$(SCAN_CUT_CHAIN)_cut); \
	log=$(SCAN_CUT_DIR)/sim.log; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qx 'SCAN FAIL' $$log && ! grep -q 'SCAN PASS' $$log \
	  && grep -qE '^chain $(SCAN_CUT_CHAIN) FAIL ' $$log && [ $$(grep -cE '^chain [0-9]+ PASS ' $$log) -eq 7 ]; then \
	  echo "scan-sim-selftest: passed, the cut chain $(SCAN_CUT_CHAIN) failed and the other seven passed"; \
	else \
	  echo "scan-sim-selftest: failed, the cut in chain $(SCAN_CUT_CHAIN) was not reported as expected"; exit 1; \
	fi
