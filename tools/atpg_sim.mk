# SCAN PATTERN SIMULATION
PATTERN_SIM_DIR ?= build/pattern_sim
PATTERN_FILE ?= $(ATPG_DIR)/patterns.txt
PATTERN_NETLIST = $(RESULTS)/6_final.v
PATTERN_CHAINS = $(RESULTS)/scan_chains.txt
PATTERN_FIRST ?= 32
PATTERN_RANDOM ?= 32
PATTERN_SEED ?= 1
PATTERN_THREADS = 4
PATTERN_RUN_SECONDS = 900
PATTERN_SITES ?= $(ATPG_DIR)/detected_sites.txt
PATTERN_FAULT_NET ?=
PATTERN_FAULT_VALUE ?=
PATTERN_FAULT_PATTERN ?=
PATTERN_SDF ?=
PATTERN_SIM_OPTIONS ?=

PATTERN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PATTERN_MODELS = $(PATTERN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(PATTERN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(PATTERN_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                 $(PATTERN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                 $(PATTERN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Zero delay by default. PATTERN_SDF=FILE annotates the netlist instance with that file's worst values. The
# timing checks go to a report in the run folder, which is summarized by cell and check and then removed: at the
# fast corner the SRAM models' hold checks fill it with millions of rows.
PATTERN_SUFFIX = $(if $(PATTERN_SDF),_sdf)
PATTERN_TCHK_ROWS = 1000000000
pattern_timing = $(if $(2),-sdf max:nacre_pattern_tb.dut=$(2) -tchk_report $(1)/tchk.tsv \
  -tchk_report_limit $(PATTERN_TCHK_ROWS),-nospecify)

pattern_tchk_summary = if [ -f $(1)/tchk.tsv ]; then \
  awk -F '\t' 'NR > 1 { key = $$3 " " $$4; rows[key]++; if (!seen[key, $$2]++) instances[key]++; \
      if ($$8 > worst[key]) worst[key] = $$8 } \
    END { for (key in rows) printf "[tchk] %s: %d violations on %d instances, worst short by %d ps\n", \
      key, rows[key], instances[key], worst[key] }' $(1)/tchk.tsv | sort > $(1)/tchk_summary.txt; \
  head -n 21 $(1)/tchk.tsv > $(1)/tchk_first_rows.tsv; rm -f $(1)/tchk.tsv; cat $(1)/tchk_summary.txt; fi

pattern_inputs = command -v poppy > /dev/null \
    || { echo "pattern-sim: the simulator poppy is not installed"; exit 1; }; \
  for file in $(PATTERN_MODELS) $(PATTERN_CHAINS) $(PATTERN_NETLIST) $(PATTERN_SDF); do \
    test -f $$file || { echo "pattern-sim: $$file is missing"; exit 1; }; \
  done

# $(call pattern_run,FOLDER,PATTERN FILE,SUBSET OPTIONS,PLUSARGS[,SDF]) checks the file, writes the subset into
# FOLDER and runs the bench, with PATTERN_SDF or the SDF given. It leaves the simulator's exit status in $$status
# and its log in FOLDER/sim.log.
pattern_run = rm -rf $(1) && mkdir -p $(1) \
  && python3 tests/atpg/pattern_subset.py $(2) $(1) --chains $(PATTERN_CHAINS) --netlist $(PATTERN_NETLIST) \
    --first $(PATTERN_FIRST) --random $(PATTERN_RANDOM) --seed $(PATTERN_SEED) $(3) > $(1)/subset.log 2>&1 \
  || { cat $(1)/subset.log; exit 1; }; \
  cat $(1)/subset.log; \
  start=$$(date +%s); \
  timeout $(PATTERN_RUN_SECONDS) poppy sim --top nacre_pattern_tb --threads $(PATTERN_THREADS) \
    --build-threads $(PATTERN_THREADS) --cache $(1)/cache $(call pattern_timing,$(1),$(or $(5),$(PATTERN_SDF))) \
    $(PATTERN_SIM_OPTIONS) +incdir+$(1) tests/atpg/nacre_pattern_tb.sv $(PATTERN_NETLIST) $(PATTERN_MODELS) $(4) \
    > $(1)/sim.log 2>&1; status=$$?; \
  echo "pattern-sim: simulated in $$(( $$(date +%s) - start )) s, exit $$status, log $(1)/sim.log"; \
  if [ $$status -eq 124 ]; then echo "pattern-sim: the simulator was stopped after $(PATTERN_RUN_SECONDS) s"; fi; \
  grep -E '^\[(sdf|tchk)\]' $(1)/sim.log | cut -c1-300; \
  $(call pattern_tchk_summary,$(1)); \
  grep -E '^tester rule' $(1)/sim.log | head -n 10; \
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

# AT-SPEED PATTERNS
# Transition patterns, launch on capture, through the same bench. Each run gets a folder named after its delays:
# atspeed/zero, atspeed/slow (nacre_slow.sdf) or atspeed/fast (nacre_fast.sdf), under atspeed/grade135 for
# ATSPEED_GRADE=135. The launch and capture pulses are one clk period of the grade's at-speed constraints apart.
PATTERN_ATSPEED_FILE ?= $(ATPG_TRANSITION_DIR)/patterns.txt
PATTERN_ATSPEED_SITES ?= $(ATPG_TRANSITION_DIR)/detected_sites.txt
PATTERN_ATSPEED_DIR ?= $(PATTERN_SIM_DIR)/atspeed$(ATSPEED_GRADE_FOLDER)
PATTERN_ATSPEED_PLUSARGS = +launch_capture_ps=$(ATSPEED_PERIOD_PS)
PATTERN_ATSPEED_SPACING = $(if $(ATSPEED_PERIOD_PS),$(shell awk 'BEGIN { printf "%.3f", $(ATSPEED_PERIOD_PS) / 1000 }'))
PATTERN_ATSPEED_DELAYS = $(if $(PATTERN_SDF),$(patsubst nacre_%,%,$(basename $(notdir $(PATTERN_SDF)))),zero)
PATTERN_ATSPEED_RUN = $(PATTERN_ATSPEED_DIR)/$(PATTERN_ATSPEED_DELAYS)

pattern_atspeed_inputs = $(pattern_inputs); $(call atspeed_grade,pattern-sim-atspeed); \
  test -f $(PATTERN_ATSPEED_FILE) || { echo "pattern-sim-atspeed: $(PATTERN_ATSPEED_FILE) is missing"; exit 1; }

pattern_atspeed_passed = $(call pattern_passed,$(1)) && grep -qE '^patterns [0-9]+, bits compared [1-9][0-9]*, $\
  mismatches 0, launch and capture pairs [1-9][0-9]*, tester rule violations 0,' $(1)/sim.log \
  && grep -qE '^patterns: [0-9]+ at speed, launch to capture $(PATTERN_ATSPEED_SPACING) ns,' $(1)/sim.log

.PHONY: pattern-sim-atspeed pattern-sim-atspeed-delay pattern-sim-atspeed-selftest

pattern-sim-atspeed:
	@$(pattern_atspeed_inputs)
	@$(call pattern_run,$(PATTERN_ATSPEED_RUN),$(PATTERN_ATSPEED_FILE),,$(PATTERN_ATSPEED_PLUSARGS)); \
	if $(call pattern_atspeed_passed,$(PATTERN_ATSPEED_RUN)); then echo "pattern-sim-atspeed: passed"; \
	else echo "pattern-sim-atspeed: failed"; exit 1; fi

# DELAY FAULT
# The slow corner with one cell made slower than the worst path through a detected transition site allows. The
# detecting pattern may carry the transition along any path through the site, so the cell is slowed by the worst
# path's margin in the simulation (the slack without derates and uncertainty, plus the capture setup, which the
# cell models do not apply) and by the spread to the fastest path through the site. Of the sites whose detecting
# pattern is in the subset, static timing takes the one with the smallest sum. The unchanged subset must pass first.
# The slack is taken with the grade's at-speed constraints, at whose period the bench launches and captures.
PATTERN_DELAY_SDF ?= $(PATTERN_SIM_DIR)/sdf/nacre_slow.sdf
PATTERN_DELAY_SITE ?=
PATTERN_DELAY_EXTRA ?= 0.2
PATTERN_DELAY_DIR = $(PATTERN_ATSPEED_DIR)/delay
PATTERN_DELAY_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PATTERN_DELAY_LIBS = $(PATTERN_DELAY_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(PATTERN_DELAY_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                     $(PATTERN_DELAY_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
PATTERN_DELAY_SPEF = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef

pattern-sim-atspeed-delay:
	@$(pattern_atspeed_inputs)
	@command -v sta > /dev/null || { echo "pattern-sim-atspeed-delay: sta is not installed"; exit 1; }
	@for file in $(PATTERN_DELAY_SDF) $(PATTERN_DELAY_LIBS) $(PATTERN_DELAY_SPEF) $(PATTERN_ATSPEED_SITES); do \
	  test -f $$file || { echo "pattern-sim-atspeed-delay: $$file is missing"; exit 1; }; \
	done
	@$(call pattern_run,$(PATTERN_DELAY_DIR)/reference,$(PATTERN_ATSPEED_FILE),,$(PATTERN_ATSPEED_PLUSARGS),$\
	  $(PATTERN_DELAY_SDF)); \
	$(call pattern_atspeed_passed,$(PATTERN_DELAY_DIR)/reference) \
	  || { echo "pattern-sim-atspeed-delay: failed, the subset does not pass with $(PATTERN_DELAY_SDF)"; exit 1; }
	@python3 tests/atpg/slow_cell.py sites $(PATTERN_ATSPEED_SITES) $(PATTERN_DELAY_DIR)/reference/subset.txt \
	  $(PATTERN_DELAY_DIR)/sites.txt $(if $(PATTERN_DELAY_SITE),--site '$(PATTERN_DELAY_SITE)')
	@DELAY_LIBS="$(PATTERN_DELAY_LIBS)" DELAY_NETLIST=$(PATTERN_NETLIST) DELAY_SPEF=$(PATTERN_DELAY_SPEF) \
	  DELAY_SDC=$(ATSPEED_SDC) DELAY_SITES=$(PATTERN_DELAY_DIR)/sites.txt \
	  DELAY_REPORT=$(PATTERN_DELAY_DIR)/path.txt sta -no_init -no_splash -exit tests/atpg/delay_path.tcl \
	  > $(PATTERN_DELAY_DIR)/sta.log 2>&1 || { tail -20 $(PATTERN_DELAY_DIR)/sta.log; exit 1; }
	@python3 tests/atpg/slow_cell.py edit $(PATTERN_DELAY_DIR)/path.txt $(PATTERN_DELAY_SDF) \
	  $(PATTERN_DELAY_DIR)/delayed.sdf --extra $(PATTERN_DELAY_EXTRA) > $(PATTERN_DELAY_DIR)/cell.txt 2>&1; \
	  status=$$?; cat $(PATTERN_DELAY_DIR)/cell.txt; exit $$status
	@$(call pattern_run,$(PATTERN_DELAY_DIR)/delayed,$(PATTERN_ATSPEED_FILE),,$(PATTERN_ATSPEED_PLUSARGS),$\
	  $(PATTERN_DELAY_DIR)/delayed.sdf); \
	detecting=$$(sed -n 's/^site: .*, detected by pattern \([0-9][0-9]*\)$$/\1/p' $(PATTERN_DELAY_DIR)/cell.txt); \
	failing=$$(grep -cE '^pattern [0-9]+ atspeed: [1-9]' $(PATTERN_DELAY_DIR)/delayed/sim.log); \
	if ! { $(call pattern_failed,$(PATTERN_DELAY_DIR)/delayed); }; then \
	  echo "pattern-sim-atspeed-delay: failed, the slow cell was not detected"; exit 1; \
	elif [ -z "$$detecting" ] \
	  || ! grep -qE "^pattern $$detecting atspeed: [1-9]" $(PATTERN_DELAY_DIR)/delayed/sim.log; then \
	  echo "pattern-sim-atspeed-delay: failed, the site's detecting pattern $$detecting did not fail"; exit 1; \
	else \
	  echo "pattern-sim-atspeed-delay: passed, the slow cell failed $$failing patterns, $$detecting among them"; \
	fi

# SELFTEST
# The checker must refuse a file with one at-speed rule broken. A small subset must pass as it is and fail on each
# tester rule broken once with no mismatch: the forces 20 ns before the launch, and the unload started right after
# the capture. The targets must also fail, never pass, on a missing file, a simulator stopped by the time-out, a
# bench given no launch-to-capture spacing, a simulation that ends before its verdict, and a log without its verdict
# line.
PATTERN_ATSPEED_SELFTEST_DIR = $(PATTERN_ATSPEED_DIR)/selftest
PATTERN_ATSPEED_SELFTEST_SIZE = PATTERN_FIRST=4 PATTERN_RANDOM=4
PATTERN_ATSPEED_SELFTEST_SUBSET = --first 4 --random 4
# The early unload's first strobe comes 39 ns after the launch edge, and the capture pulse ends one period and half
# a period (rounded down to the picosecond) after it: 26.235 ns at 8.51 ns.
PATTERN_EARLY_UNLOAD_NS = $(if $(ATSPEED_PERIOD_PS),$(shell awk -v period=$(ATSPEED_PERIOD_PS) $\
  'BEGIN { printf "%.3f", (39000 - period - int(period / 2)) / 1000 }'))
PATTERN_RULE_LINE.late_force = tester rule at [0-9.]+ ns: an input changed 20\.000 ns before the launch
PATTERN_RULE_LINE.early_unload = tester rule at [0-9.]+ ns: chain [0-9]+ position [0-9]+ compared $\
  $(subst .,\.,$(PATTERN_EARLY_UNLOAD_NS)) ns after the capture pulse

pattern_rule_fired = [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qx 'PATTERNS FAIL' $(1)/sim.log \
  && grep -qxE '$(PATTERN_RULE_LINE.$(2))' $(1)/sim.log \
  && grep -qE '^patterns [0-9]+, bits compared [1-9][0-9]*, mismatches 0, launch and capture pairs [1-9][0-9]*, $\
    tester rule violations [1-9]' $(1)/sim.log

# Copies of the file with one at-speed rule broken in its first pattern, each to be refused for that rule.
PATTERN_BROKEN_CASES = pulse scan_en version measure test_mode
PATTERN_BROKEN.pulse = 0,/^pulse clk clk$$/s//pulse clk/
PATTERN_BROKEN_LINE.pulse = needs the launch and capture pulses
PATTERN_BROKEN.scan_en = 0,/^force \(.*\)scan_en=0/s//force \1scan_en=1/
PATTERN_BROKEN_LINE.scan_en = an atspeed pattern forces scan_en=0 and rst_n=1
PATTERN_BROKEN.version = 1s/^nacre-scan-patterns 2$$/nacre-scan-patterns 1/
PATTERN_BROKEN_LINE.version = kind atspeed is not one of
PATTERN_BROKEN.measure = 0,/^pulse clk clk$$/s//measure vout_fval=0\npulse clk clk/
PATTERN_BROKEN_LINE.measure = an atspeed pattern measures no output
PATTERN_BROKEN.test_mode = 0,/^force \(.*\)test_mode=1/s//force \1test_mode=0/
PATTERN_BROKEN_LINE.test_mode = test_mode must stay at its set-up value

pattern_broken_file = broken=$(PATTERN_ATSPEED_SELFTEST_DIR)/broken_$(1); \
  sed -e '$(PATTERN_BROKEN.$(1))' $(PATTERN_ATSPEED_FILE) > $$broken.txt; \
  if cmp -s $$broken.txt $(PATTERN_ATSPEED_FILE); then \
    echo "pattern-sim-atspeed-selftest: failed, the $(1) edit changed nothing"; exit 1; fi; \
  if python3 tests/atpg/pattern_subset.py $$broken.txt $(PATTERN_ATSPEED_SELFTEST_DIR) --chains $(PATTERN_CHAINS) \
    --netlist $(PATTERN_NETLIST) --check-only > $$broken.log 2>&1 \
    || ! grep -q '$(PATTERN_BROKEN_LINE.$(1))' $$broken.log; then \
    cat $$broken.log; echo "pattern-sim-atspeed-selftest: failed, the $(1) break was not refused for it"; exit 1; \
  fi; \
  echo "pattern-sim-atspeed-selftest: $(1) break refused: $$(cut -c1-150 $$broken.log)"; \
  rm -f $$broken.txt

# $(call pattern_must_fail,NAME,TARGET AND SETTINGS,LINE) runs a target that must fail and print LINE.
pattern_must_fail = $(MAKE) --no-print-directory $(2) PATTERN_ATSPEED_DIR=$(PATTERN_ATSPEED_SELFTEST_DIR)/$(1) \
    PATTERN_SDF= $(PATTERN_ATSPEED_SELFTEST_SIZE) > $(PATTERN_ATSPEED_SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -qE '$(3)' $(PATTERN_ATSPEED_SELFTEST_DIR)/$(1).log; then \
    echo "pattern-sim-atspeed-selftest: $(1) failed the target, as it must"; \
  else \
    tail -n 5 $(PATTERN_ATSPEED_SELFTEST_DIR)/$(1).log; \
    echo "pattern-sim-atspeed-selftest: failed, $(1) did not fail the target"; exit 1; \
  fi

pattern-sim-atspeed-selftest:
	@$(pattern_atspeed_inputs)
	@rm -rf $(PATTERN_ATSPEED_SELFTEST_DIR) && mkdir -p $(PATTERN_ATSPEED_SELFTEST_DIR)
	@$(foreach case,$(PATTERN_BROKEN_CASES),$(call pattern_broken_file,$(case));)
	@$(call pattern_run,$(PATTERN_ATSPEED_SELFTEST_DIR)/clean,$(PATTERN_ATSPEED_FILE),$\
	  $(PATTERN_ATSPEED_SELFTEST_SUBSET),$(PATTERN_ATSPEED_PLUSARGS)); \
	$(call pattern_atspeed_passed,$(PATTERN_ATSPEED_SELFTEST_DIR)/clean) \
	  || { echo "pattern-sim-atspeed-selftest: failed, the subset does not pass as it is"; exit 1; }
	@$(call pattern_run,$(PATTERN_ATSPEED_SELFTEST_DIR)/late_force,$(PATTERN_ATSPEED_FILE),$\
	  $(PATTERN_ATSPEED_SELFTEST_SUBSET),$(PATTERN_ATSPEED_PLUSARGS) +tester_rule_break=late_force); \
	if $(call pattern_rule_fired,$(PATTERN_ATSPEED_SELFTEST_DIR)/late_force,late_force); then \
	  echo "pattern-sim-atspeed-selftest: an input change 20 ns before the launch failed the run, as it must"; \
	else echo "pattern-sim-atspeed-selftest: failed, the late input change was not caught alone"; exit 1; fi
	@$(call pattern_run,$(PATTERN_ATSPEED_SELFTEST_DIR)/early_unload,$(PATTERN_ATSPEED_FILE),$\
	  $(PATTERN_ATSPEED_SELFTEST_SUBSET),$(PATTERN_ATSPEED_PLUSARGS) +tester_rule_break=early_unload); \
	if $(call pattern_rule_fired,$(PATTERN_ATSPEED_SELFTEST_DIR)/early_unload,early_unload); then \
	  echo "pattern-sim-atspeed-selftest: a compare $(PATTERN_EARLY_UNLOAD_NS) ns after the capture failed the run"; \
	else echo "pattern-sim-atspeed-selftest: failed, the early compare was not caught alone"; exit 1; fi
	@$(call pattern_must_fail,missing_file,pattern-sim-atspeed \
	  PATTERN_ATSPEED_FILE=$(PATTERN_ATSPEED_SELFTEST_DIR)/missing.txt,missing.txt is missing)
	@$(call pattern_must_fail,missing_sdf,pattern-sim-atspeed-delay \
	  PATTERN_DELAY_SDF=$(PATTERN_ATSPEED_SELFTEST_DIR)/missing.sdf,missing.sdf is missing)
	@$(call pattern_must_fail,time_out,pattern-sim-atspeed PATTERN_RUN_SECONDS=2,was stopped after 2 s)
	@$(call pattern_must_fail,no_spacing,pattern-sim-atspeed PATTERN_ATSPEED_PLUSARGS=,need \+launch_capture_ps)
	@$(call pattern_must_fail,no_verdict,pattern-sim-atspeed PATTERN_SIM_OPTIONS='-timeout 1000000',$\
	  pattern-sim-atspeed: failed)
	@test -f $(PATTERN_ATSPEED_SELFTEST_DIR)/no_verdict/zero/sim.log \
	  && ! grep -qE 'PATTERNS (PASS|FAIL)' $(PATTERN_ATSPEED_SELFTEST_DIR)/no_verdict/zero/sim.log \
	  || { echo "pattern-sim-atspeed-selftest: failed, the cut run has no log or still printed a verdict"; exit 1; }
	@mkdir -p $(PATTERN_ATSPEED_SELFTEST_DIR)/no_verdict_line
	@grep -vE '^PATTERNS (PASS|FAIL)$$' $(PATTERN_ATSPEED_SELFTEST_DIR)/clean/sim.log \
	  > $(PATTERN_ATSPEED_SELFTEST_DIR)/no_verdict_line/sim.log
	@status=0; if $(call pattern_atspeed_passed,$(PATTERN_ATSPEED_SELFTEST_DIR)/no_verdict_line); then \
	  echo "pattern-sim-atspeed-selftest: failed, a clean log without its verdict line was passed"; exit 1; \
	else echo "pattern-sim-atspeed-selftest: a clean log without its verdict line and exit 0 was refused"; fi
	@echo "pattern-sim-atspeed-selftest: passed"
