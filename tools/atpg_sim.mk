# SCAN PATTERN SIMULATION
PATTERN_SIM_DIR = build/pattern_sim
PATTERN_FILE ?= build/atpg/patterns.txt
PATTERN_NETLIST = $(RESULTS)/6_final.v
PATTERN_CHAINS = $(RESULTS)/scan_chains.txt
PATTERN_FIRST ?= 32
PATTERN_RANDOM ?= 32
PATTERN_SEED ?= 1
PATTERN_THREADS = 4
PATTERN_RUN_SECONDS = 900
PATTERN_SITES ?= build/atpg/detected_sites.txt
PATTERN_FAULT_NET ?=
PATTERN_FAULT_VALUE ?=
PATTERN_FAULT_PATTERN ?=
PATTERN_SDF ?=

PATTERN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PATTERN_MODELS = $(PATTERN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(PATTERN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(PATTERN_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                 $(PATTERN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                 $(PATTERN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Zero delay by default. PATTERN_SDF=FILE annotates the netlist instance with that file's worst values.
PATTERN_TIMING = $(if $(PATTERN_SDF),-sdf max:nacre_pattern_tb.dut=$(PATTERN_SDF),-nospecify)
PATTERN_SUFFIX = $(if $(PATTERN_SDF),_sdf)

pattern_inputs = command -v poppy > /dev/null \
    || { echo "pattern-sim: the simulator poppy is not installed"; exit 1; }; \
  for file in $(PATTERN_MODELS) $(PATTERN_CHAINS) $(PATTERN_NETLIST) $(PATTERN_SDF); do \
    test -f $$file || { echo "pattern-sim: $$file is missing"; exit 1; }; \
  done

# $(call pattern_run,FOLDER,PATTERN FILE,SUBSET OPTIONS,PLUSARGS) checks the file, writes the subset into
# FOLDER and runs the bench. It leaves the simulator's exit status in $$status and its log in FOLDER/sim.log.
pattern_run = rm -rf $(1) && mkdir -p $(1) \
  && python3 tests/atpg/pattern_subset.py $(2) $(1) --chains $(PATTERN_CHAINS) --netlist $(PATTERN_NETLIST) \
    --first $(PATTERN_FIRST) --random $(PATTERN_RANDOM) --seed $(PATTERN_SEED) $(3) > $(1)/subset.log 2>&1 \
  || { cat $(1)/subset.log; exit 1; }; \
  cat $(1)/subset.log; \
  start=$$(date +%s); \
  timeout $(PATTERN_RUN_SECONDS) poppy sim --top nacre_pattern_tb --threads $(PATTERN_THREADS) \
    --build-threads $(PATTERN_THREADS) --cache $(1)/cache $(PATTERN_TIMING) +incdir+$(1) \
    tests/atpg/nacre_pattern_tb.sv $(PATTERN_NETLIST) $(PATTERN_MODELS) $(4) > $(1)/sim.log 2>&1; status=$$?; \
  echo "pattern-sim: simulated in $$(( $$(date +%s) - start )) s, exit $$status, log $(1)/sim.log"; \
  if [ $$status -eq 124 ]; then echo "pattern-sim: the simulator was stopped after $(PATTERN_RUN_SECONDS) s"; fi; \
  grep -E '^\[(sdf|tchk)\]' $(1)/sim.log | cut -c1-300; \
  grep -E '^pattern [0-9]+ \w+: [1-9]' $(1)/sim.log | cut -c1-300 | head -n 10; \
  grep -A1 -xE 'PATTERNS (PASS|FAIL)' $(1)/sim.log || tail -n 20 $(1)/sim.log

pattern_passed = [ $$status -eq 0 ] && grep -qx 'PATTERNS PASS' $(1)/sim.log && ! grep -q 'PATTERNS FAIL' $(1)/sim.log \
  && grep -qE '^patterns [0-9]+, bits compared [1-9][0-9]*, mismatches 0' $(1)/sim.log

pattern_failed = [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qx 'PATTERNS FAIL' $(1)/sim.log \
  && ! grep -q 'PATTERNS PASS' $(1)/sim.log && grep -qE '^pattern [0-9]+ \w+: [1-9][0-9]* mismatches' $(1)/sim.log

.PHONY: pattern-sim pattern-sim-fault pattern-sim-selftest

pattern-sim:
	@$(pattern_inputs)
	@test -f $(PATTERN_FILE) || { echo "pattern-sim: $(PATTERN_FILE) is missing"; exit 1; }
	@$(call pattern_run,$(PATTERN_SIM_DIR)/good$(PATTERN_SUFFIX),$(PATTERN_FILE),,); \
	if $(call pattern_passed,$(PATTERN_SIM_DIR)/good$(PATTERN_SUFFIX)); then echo "pattern-sim: passed"; \
	else echo "pattern-sim: failed"; exit 1; fi

# The same subset with one detected stuck-at held by a force in the bench. A site from the list brings the
# pattern that the list names as detecting it into the subset. The subset must first pass without the force,
# so that the mismatches of the second run can only come from the fault.
PATTERN_FAULT_OPTIONS = $(if $(PATTERN_FAULT_NET),--fault-net '$(PATTERN_FAULT_NET)',--fault-sites $(PATTERN_SITES)) \
  $(if $(PATTERN_FAULT_VALUE),--fault-value $(PATTERN_FAULT_VALUE)) \
  $(if $(PATTERN_FAULT_PATTERN),--fault-pattern $(PATTERN_FAULT_PATTERN))

pattern-sim-fault:
	@$(pattern_inputs)
	@test -f $(PATTERN_FILE) || { echo "pattern-sim-fault: $(PATTERN_FILE) is missing"; exit 1; }
	@test -n "$(PATTERN_FAULT_NET)" -o -f $(PATTERN_SITES) \
	  || { echo "pattern-sim-fault: no PATTERN_FAULT_NET and no $(PATTERN_SITES)"; exit 1; }
	@$(call pattern_run,$(PATTERN_SIM_DIR)/fault_reference$(PATTERN_SUFFIX),$(PATTERN_FILE),$\
	  $(PATTERN_FAULT_OPTIONS) --fault-off,); \
	$(call pattern_passed,$(PATTERN_SIM_DIR)/fault_reference$(PATTERN_SUFFIX)) \
	  || { echo "pattern-sim-fault: failed, the subset does not pass without the fault"; exit 1; }
	@$(call pattern_run,$(PATTERN_SIM_DIR)/fault$(PATTERN_SUFFIX),$(PATTERN_FILE),$(PATTERN_FAULT_OPTIONS),); \
	if $(call pattern_failed,$(PATTERN_SIM_DIR)/fault$(PATTERN_SUFFIX)); then \
	  echo "pattern-sim-fault: passed, the stuck-at was detected"; \
	else \
	  echo "pattern-sim-fault: failed, the stuck-at was not detected"; exit 1; \
	fi

# Chain-test patterns written from the chain file must pass with every flop's load read back, and the same
# patterns with one expected bit inverted must fail on exactly that bit.
PATTERN_SELFTEST_DIR = $(PATTERN_SIM_DIR)/selftest
PATTERN_SELFTEST_SUBSET = --first 8 --random 8
PATTERN_WRONG_BIT = 3 7 588
PATTERN_WRONG_LINE = pattern 3 shift: 1 mismatches: chain 7 position 588 expected [01] seen [01]

pattern-sim-selftest:
	@$(pattern_inputs)
	@mkdir -p $(PATTERN_SELFTEST_DIR)
	@python3 tests/atpg/shift_patterns.py $(PATTERN_CHAINS) $(PATTERN_NETLIST) \
	  $(PATTERN_SELFTEST_DIR)/shift_patterns.txt --count 24 --seed $(PATTERN_SEED)
	@python3 tests/atpg/shift_patterns.py $(PATTERN_CHAINS) $(PATTERN_NETLIST) \
	  $(PATTERN_SELFTEST_DIR)/wrong_patterns.txt --count 24 --seed $(PATTERN_SEED) --wrong-bit $(PATTERN_WRONG_BIT)
	@$(call pattern_run,$(PATTERN_SELFTEST_DIR)/shift,$(PATTERN_SELFTEST_DIR)/shift_patterns.txt,$\
	  $(PATTERN_SELFTEST_SUBSET),+check_loads=1); \
	$(call pattern_passed,$(PATTERN_SELFTEST_DIR)/shift) \
	  || { echo "pattern-sim-selftest: failed, the chain-test patterns did not pass"; exit 1; }
	@$(call pattern_run,$(PATTERN_SELFTEST_DIR)/wrong,$(PATTERN_SELFTEST_DIR)/wrong_patterns.txt,$\
	  $(PATTERN_SELFTEST_SUBSET),); \
	log=$(PATTERN_SELFTEST_DIR)/wrong/sim.log; \
	if $(call pattern_failed,$(PATTERN_SELFTEST_DIR)/wrong) && grep -qxE '$(PATTERN_WRONG_LINE)' $$log \
	  && [ $$(grep -cE '^pattern [0-9]+ \w+: [1-9]' $$log) -eq 1 ]; then \
	  echo "pattern-sim-selftest: passed, the inverted bit was reported and nothing else"; \
	else \
	  echo "pattern-sim-selftest: failed, the inverted bit was not reported alone"; exit 1; \
	fi
