# STUCK-AT PATTERNS
ATPG_DIR ?= build/atpg
ATPG_NETLIST ?= $(RESULTS)/6_final.v
ATPG_CHAINS ?= $(RESULTS)/scan_chains.txt
ATPG_RTL ?= rtl
ATPG_THREADS = 4
ATPG_SEED = 1
ATPG_FAULTSIM = $(ATPG_DIR)/faultsim

.PHONY: atpg atpg-selftest

$(ATPG_FAULTSIM): scripts/atpg/faultsim.cpp
	mkdir -p $(ATPG_DIR)
	g++ -O2 -std=c++17 -pthread -Wall -o $@ $<

atpg: $(ATPG_FAULTSIM)
	python3 scripts/atpg/atpg.py --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --rtl $(ATPG_RTL) \
	  --out $(ATPG_DIR) --faultsim $(ATPG_FAULTSIM) --threads $(ATPG_THREADS) --seed $(ATPG_SEED)

# The patterns must match the netlist they came from and miss a copy with one stuck pin.
atpg-selftest: $(ATPG_FAULTSIM)
	python3 scripts/atpg/selftest.py --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --rtl $(ATPG_RTL) \
	  --patterns $(ATPG_DIR)/patterns.txt --faults $(ATPG_DIR)/faults.txt.gz --faultsim $(ATPG_FAULTSIM) \
	  --work $(ATPG_DIR)/selftest $(if $(ATPG_SELFTEST_SITE),--site $(ATPG_SELFTEST_SITE))

# The target binds on the uncollapsed count with the spares excluded, the lower of the two figures.
ATPG_TEST_COVERAGE_MIN = 95

.PHONY: atpg-target
atpg-target:
	@line=$$(grep -E '^ +uncollapsed +spares excluded +fault coverage' $(ATPG_DIR)/report.txt) \
	  || { echo "atpg-target: $(ATPG_DIR)/report.txt has no test coverage line"; exit 1; }; \
	coverage=$$(echo "$$line" | sed -nE 's/.*test coverage +([0-9.]+)%.*/\1/p'); \
	test -n "$$coverage" || { echo "atpg-target: unparsed line: $$line"; exit 1; }; \
	if awk -v c=$$coverage -v m=$(ATPG_TEST_COVERAGE_MIN) 'BEGIN { exit !(c >= m) }'; then \
	  echo "atpg-target: test coverage $$coverage% (at least $(ATPG_TEST_COVERAGE_MIN)%)"; \
	else echo "atpg-target: test coverage $$coverage%, below $(ATPG_TEST_COVERAGE_MIN)%"; exit 1; fi

# CORNER DELAYS
# The pattern bench runs without delays by default. An SDF of the routed netlist at the slow or fast corner, from
# the sign-off run's extracted parasitics, lets it run with them:
#   make pattern-sdf PATTERN_SDF_CORNER=fast && make pattern-sim PATTERN_SDF=build/pattern_sim/sdf/nacre_fast.sdf
PATTERN_SDF_CORNER ?= slow
PATTERN_SDF_FILE = $(PATTERN_SIM_DIR)/sdf/nacre_$(PATTERN_SDF_CORNER).sdf
PATTERN_SDF_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PATTERN_SDF_NAMES.slow = slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
PATTERN_SDF_NAMES.fast = fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
PATTERN_SDF_NAMES = $(PATTERN_SDF_NAMES.$(PATTERN_SDF_CORNER))
PATTERN_SDF_LIBS = $(PATTERN_SDF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(word 1,$(PATTERN_SDF_NAMES)).lib \
                   $(PATTERN_SDF_KIT)/sg13g2_io/lib/sg13g2_io_$(word 2,$(PATTERN_SDF_NAMES)).lib \
                   $(PATTERN_SDF_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(word 3,$(PATTERN_SDF_NAMES)).lib
PATTERN_SDF_SPEF = $(SIGNOFF_OUT)/parasitics/$(word 1,$(PATTERN_SDF_NAMES)).spef

.PHONY: pattern-sdf
pattern-sdf:
	@test -n "$(PATTERN_SDF_NAMES)" || { echo "pattern-sdf: PATTERN_SDF_CORNER must be slow or fast"; exit 1; }
	@test -f $(PATTERN_SDF_SPEF) \
	  || { echo "pattern-sdf: $(PATTERN_SDF_SPEF) is missing; run make signoff first"; exit 1; }
	@mkdir -p $(dir $(PATTERN_SDF_FILE))
	SDF_LIBS="$(PATTERN_SDF_LIBS)" SDF_NETLIST=$(RESULTS)/6_final.v SDF_SPEF=$(PATTERN_SDF_SPEF) \
	  SDF_FILE=$(PATTERN_SDF_FILE) sta -no_init -no_splash -exit tests/atpg/write_sdf.tcl \
	  > $(basename $(PATTERN_SDF_FILE)).log 2>&1 || { tail -20 $(basename $(PATTERN_SDF_FILE)).log; exit 1; }
	@echo "pattern-sdf: wrote $(PATTERN_SDF_FILE)"

# CROSS-CHECK
# Another tool's full-scan patterns run through the ATPG's own fault simulator. A detection of a fault that the
# ATPG classed untestable fails the target.
ATPG_CROSSCHECK_LIST ?= build/atpg_tools/quaigh_patterns.txt
ATPG_CROSSCHECK_FAULTS ?= $(ATPG_DIR)/faults.txt.gz

.PHONY: atpg-crosscheck
atpg-crosscheck: $(ATPG_FAULTSIM)
	@test -f $(ATPG_CROSSCHECK_LIST) \
	  || { echo "atpg-crosscheck: no $(ATPG_CROSSCHECK_LIST); run make atpg-tools-quaigh"; exit 1; }
	python3 scripts/atpg/crosscheck.py --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --rtl $(ATPG_RTL) \
	  --patterns $(ATPG_DIR)/patterns.txt --faults $(ATPG_CROSSCHECK_FAULTS) --pattern-list $(ATPG_CROSSCHECK_LIST) \
	  --faultsim $(ATPG_FAULTSIM) --threads $(ATPG_THREADS) --out $(ATPG_TOOLS_DIR)/crosscheck

# AT-SPEED PATTERNS
# Transition-delay faults, launch on capture. The mask list comes from static timing of the at-speed mode.
ATPG_TRANSITION_DIR = $(ATPG_DIR)/transition
ATPG_MASKS ?= constraints/atspeed_untimed.txt

.PHONY: atpg-transition atpg-transition-selftest atpg-transition-target

atpg-transition: $(ATPG_FAULTSIM)
	@test -f $(ATPG_MASKS) || { echo "atpg-transition: no mask list $(ATPG_MASKS)"; exit 1; }
	python3 scripts/atpg/transition_atpg.py --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --rtl $(ATPG_RTL) \
	  --masks $(ATPG_MASKS) --out $(ATPG_TRANSITION_DIR) --faultsim $(ATPG_FAULTSIM) --threads $(ATPG_THREADS) \
	  --seed $(ATPG_SEED)

# The set must match its netlist and miss a copy whose pin keeps its launch value in the capture frame. Register
# names hold a $, so ATPG_TRANSITION_SITE is passed unexpanded.
atpg-transition-selftest: $(ATPG_FAULTSIM)
	python3 scripts/atpg/transition_selftest.py --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --rtl $(ATPG_RTL) \
	  --masks $(ATPG_MASKS) --patterns $(ATPG_TRANSITION_DIR)/patterns.txt \
	  --faults $(ATPG_TRANSITION_DIR)/faults.txt.gz --faultsim $(ATPG_FAULTSIM) --work $(ATPG_TRANSITION_DIR)/selftest \
	  $(if $(ATPG_TRANSITION_SITE),--site '$(value ATPG_TRANSITION_SITE)')

# The target binds on the headline test coverage, uncollapsed with the spares excluded, where the held and no-launch
# faults count against it except on the scan path. The strict figure, with those pins counted as well, is printed
# beside it.
ATPG_TRANSITION_COVERAGE_MIN = 85
ATPG_FIGURE = ([0-9.]+)% \([0-9]+/[0-9]+\)

atpg-transition-target:
	@report=$(ATPG_TRANSITION_DIR)/report.txt; \
	line=$$(grep -E '^ +uncollapsed +spares excluded +fault coverage' $$report) \
	  || { echo "atpg-transition-target: $$report has no test coverage line"; exit 1; }; \
	strict_line=$$(grep -E '^ +uncollapsed +spares excluded +strict test coverage' $$report) \
	  || { echo "atpg-transition-target: $$report has no strict test coverage line"; exit 1; }; \
	coverage=$$(echo "$$line" | sed -nE 's|^.* fault coverage +$(ATPG_FIGURE) +test coverage +$(ATPG_FIGURE)$$|\2|p'); \
	test -n "$$coverage" || { echo "atpg-transition-target: unparsed line: $$line"; exit 1; }; \
	strict=$$(echo "$$strict_line" | sed -nE 's|^.* strict test coverage +$(ATPG_FIGURE)$$|\1|p'); \
	test -n "$$strict" || { echo "atpg-transition-target: unparsed line: $$strict_line"; exit 1; }; \
	if awk -v c=$$coverage -v m=$(ATPG_TRANSITION_COVERAGE_MIN) 'BEGIN { exit !(c >= m) }'; then \
	  echo "atpg-transition-target: test coverage $$coverage% (at least $(ATPG_TRANSITION_COVERAGE_MIN)%)," \
	    "strict $$strict%"; \
	else \
	  echo "atpg-transition-target: test coverage $$coverage%, below $(ATPG_TRANSITION_COVERAGE_MIN)%, strict $$strict%"; \
	  exit 1; \
	fi
