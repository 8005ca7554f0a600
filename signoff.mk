# SIGN-OFF
# make signoff rebuilds the design to GDS and its hand-off views, runs the
# sign-off command over every check of both speed grades on that one layout,
# then the project's own checks of what the command does not measure, once
# where no clock enters them and at each grade where one does. Each step logs
# to build/signoff/own/NAME.log.
SIGNOFF_OUT ?= build/signoff/nacre
SIGNOFF135_OUT ?= build/signoff/nacre135
SIGNOFF_FLAGS ?=
OWN_DIR = build/signoff/own
FINAL_DEF = $(RESULTS)/final.def
FINAL_GDS = $(RESULTS)/final.gds

# A step that fails is open instead when its results file shows only failures that tb/pending lists under the
# step's key (scripts/own_pending.py).
own_step = echo "signoff: $(1)"; \
  if ( $(2) ) > $(OWN_DIR)/$(1).log 2>&1; then result=passed; \
  elif [ -n "$(3)" ] && python3 scripts/own_pending.py $(3) >> $(OWN_DIR)/$(1).log 2>&1; then \
    result="open (tb/pending)"; tail -n 3 $(OWN_DIR)/$(1).log; \
  else result=failed; tail -n 20 $(OWN_DIR)/$(1).log; fi; \
  printf '%-20s %s\n' $(1) "$$result" | tee -a $(OWN_DIR)/steps.txt

own_summary = cat $(OWN_DIR)/steps.txt; failed=$$(grep -c ' failed$$' $(OWN_DIR)/steps.txt); \
  passed=$$(grep -c ' passed$$' $(OWN_DIR)/steps.txt); open=$$(grep -c ' open (tb/pending)$$' $(OWN_DIR)/steps.txt); \
  echo "$$passed passed, $$open open (tb/pending), $$failed failed"; [ $$failed -eq 0 ]

signoff_verdict_line = tail -n 1 $(1) | grep -Eq '^SIGNOFF (PASS|OPEN) '

.PHONY: signoff signoff-14 signoff-run signoff135-run own-checks own-checks-run

# make signoff signs off revision B: release 1.4's layout rebuilt, the ECO applied, both configurations of revision B
# and the own checks on it. The checks that need no sign-off run go beside the two runs, which go one after the other.
# make signoff-14 signs off release 1.4's layout alone, as release 1.4 did.
signoff: revb-views eco-synth
	@rm -f $(REVB_OWN_DIR)/steps.txt && mkdir -p $(REVB_OWN_DIR)
	@status=0; $(MAKE) --no-print-directory -j 2 signoff-revb-pair own-checks-revb-early || status=1; \
	  $(MAKE) --no-print-directory own-checks-revb-density || status=1; exit $$status

signoff-14: views
	@$(MAKE) --no-print-directory signoff-run signoff135-run own-checks

signoff-run:
	mkdir -p $(OWN_DIR)
	signoff run signoff/nacre.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(OWN_DIR)/signoff.log; \
	  $(call signoff_verdict_line,$(OWN_DIR)/signoff.log)

signoff135-run:
	mkdir -p $(OWN_DIR)
	signoff run signoff/nacre135.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF135_OUT) 2>&1 | tee $(OWN_DIR)/signoff135.log; \
	  $(call signoff_verdict_line,$(OWN_DIR)/signoff135.log)

own-checks:
	@rm -f $(OWN_DIR)/steps.txt && mkdir -p $(OWN_DIR)
	@$(MAKE) --no-print-directory own-checks-run

own-checks-run:
	@$(call own_step,scan-sim,$(MAKE) --no-print-directory scan-sim scan-sim-selftest)
	@$(call own_step,xprop,$(MAKE) --no-print-directory xprop xprop-selftest)
	@$(call own_step,bench-probes,$(MAKE) --no-print-directory bench-probes)
	@$(call own_step,bench-probes-135,$(MAKE) --no-print-directory bench-probes GRADE=135; status=$$?; \
	  $(MAKE) --no-print-directory bench-cases-run GRADE=135 BENCH_DIR=build/sim/probes135 BENCH_CASES=short_last_line \
	    CASE_FIGURES_short_last_line="short_end_margin_probe_cycles short_end_margin_pclk_cycles" || status=1; \
	  exit $$status,build/sim/probes135/results.txt build/sim/probes135/case-results.txt --key grade135:bench-probes)
	@$(call own_step,atpg,$(MAKE) --no-print-directory atpg atpg-selftest atpg-target)
	@$(call own_step,pattern-sim,$(MAKE) --no-print-directory pattern-sim pattern-sim-fault)
	@$(call own_step,bench-cases,$(MAKE) --no-print-directory bench-cases)
	@$(call own_step,bench-cases-135,$(MAKE) --no-print-directory bench-cases GRADE=135,\
	  build/sim/bench135/case-results.txt --key grade135:bench-cases)
	@$(call own_step,atpg-transition,$(MAKE) --no-print-directory atpg-transition atpg-transition-selftest \
	  atpg-transition-target atspeed-untimed)
	@$(call own_step,atspeed-untimed-135,$(MAKE) --no-print-directory atspeed-untimed ATSPEED_GRADE=135)
	@$(call own_step,pattern-atspeed,$(MAKE) --no-print-directory pattern-atspeed-all)
	@$(call own_step,pattern-atspeed-135,$(MAKE) --no-print-directory pattern-atspeed-all ATSPEED_GRADE=135)
	@$(call own_step,floorplan,python3 scripts/check_floorplan.py $(FINAL_DEF) --chains $(RESULTS)/scan_chains.txt)
	@$(call own_step,tm2-spacing,$(PYTHON_EXE) scripts/check_tm2_spacing.py $(FINAL_GDS))
	@$(call own_step,current-density,python3 scripts/check_current_density.py $(SIGNOFF_OUT) --scale 1.25 --def $(FINAL_DEF))
	@$(call own_step,current-density-135,python3 scripts/check_current_density.py $(SIGNOFF135_OUT) --scale 1.25 \
	  --def $(FINAL_DEF))
	@$(own_summary)

# REVISION B
# The own checks again on revision B: its layout in REVB_RESULTS, the sources that make eco-sources patches (through
# the descriptions design_revb.json and design135_revb.json) and both grades' sign-off folders of the revision. Every
# step writes under REVB_OWN_DIR and logs to REVB_OWN_DIR/NAME.log, so release 1.4's folders are left as they are,
# and tb/pending is read under the same keys. Two steps belong to the revision alone: its components and utilization
# against release 1.4's final DEF, and the count of spare cells used and still tied, which REVB_SPARES_EXPECTED may
# name a table for (written as REVB_OWN_DIR/spares.txt).
REVB_OWN_DIR ?= $(REVB_DIR)/own
REVB_SIGNOFF_OUT ?= build/signoff/nacre_revb
REVB_SIGNOFF135_OUT ?= build/signoff/nacre135_revb
REVB_DESIGN_JSON ?= design_revb.json
REVB_DESIGN135_JSON ?= design135_revb.json
REVB_RELEASE_DEF ?= $(FINAL_DEF)
REVB_SPARES_EXPECTED ?=
REVB_DENSITY_STEPS ?= 1
REVB_FINAL_DEF = $(REVB_RESULTS)/final.def
REVB_PROBE_FILES = $(addprefix $(REVB_SRC)/,$(PROBE_FILES))

REVB_MAKE = $(MAKE) --no-print-directory RESULTS=$(REVB_RESULTS) SIGNOFF_OUT=$(REVB_SIGNOFF_OUT) \
  SCAN_DIR=$(REVB_OWN_DIR)/scan XPROP_DIR=$(REVB_OWN_DIR)/xprop SIM_DIR=$(REVB_OWN_DIR)/sim \
  ATPG_DIR=$(REVB_OWN_DIR)/atpg ATPG_RTL=$(REVB_SRC)/rtl ATSPEED_DIR=$(REVB_OWN_DIR)/atspeed \
  PATTERN_SIM_DIR=$(REVB_OWN_DIR)/pattern_sim

revb_sources = { test -d $(REVB_SRC)/rtl || { echo "no revision B sources in $(REVB_SRC); run make eco-sources"; \
  exit 1; }; }

# A description must take every RTL and bench file from the revision's sources.
revb_description = { test -f $(1) || { echo "no description $(1)"; exit 1; }; \
  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    outside = [name for name in design["files"] + design["bench"]["files"] if not name.startswith(sys.argv[2] + "/")]; \
    outside and print("%s takes %d files from outside %s, %s first" % (sys.argv[1], len(outside), sys.argv[2], outside[0])); \
    sys.exit(bool(outside))' $(1) $(REVB_SRC); }

# The probe build is the description's bench with the probes added before its top. A patched bench that adds,
# drops or renames a file does not fit it, and the step stops here.
revb_probe_bench = { $(call revb_description,$(1)) && python3 -c 'import json, sys; \
    bench = json.load(open(sys.argv[1]))["bench"]["files"]; \
    probes = [name for name in sys.argv[2:] if not name.endswith("/nacre_tb_probes.sv")]; \
    bench == probes or print("the probe build cannot take the bench of %s: it lists %s, the probe build %s" \
      % (sys.argv[1], " ".join(bench), " ".join(probes))); \
    sys.exit(bench != probes)' $(1) $(REVB_PROBE_FILES); }

.PHONY: own-checks-revb own-checks-revb-run

own-checks-revb:
	@rm -f $(REVB_OWN_DIR)/steps.txt && mkdir -p $(REVB_OWN_DIR)
	@$(MAKE) --no-print-directory own-checks-revb-run

# Stale results of the grade's bench steps are removed first, so that a failed build is never judged on them.
own-checks-revb-run: OWN_DIR = $(REVB_OWN_DIR)
own-checks-revb-run:
	@mkdir -p $(REVB_OWN_DIR)
	@$(call own_step,scan-sim,$(REVB_MAKE) scan-sim scan-sim-selftest)
	@$(call own_step,xprop,$(call revb_description,$(REVB_DESIGN_JSON)) \
	  && $(REVB_MAKE) xprop xprop-selftest DESIGN_JSON=$(REVB_DESIGN_JSON))
	@$(call own_step,bench-probes,$(call revb_probe_bench,$(REVB_DESIGN_JSON)) \
	  && $(REVB_MAKE) bench-probes DESIGN_JSON=$(REVB_DESIGN_JSON) PROBE_FILES="$(REVB_PROBE_FILES)")
	@$(call own_step,bench-probes-135,rm -f $(REVB_OWN_DIR)/sim/probes135/results.txt \
	  $(REVB_OWN_DIR)/sim/probes135/case-results.txt; $(call revb_probe_bench,$(REVB_DESIGN135_JSON)) || exit 1; \
	  $(REVB_MAKE) bench-probes GRADE=135 DESIGN_JSON=$(REVB_DESIGN135_JSON) PROBE_FILES="$(REVB_PROBE_FILES)"; \
	  status=$$?; $(REVB_MAKE) bench-cases-run GRADE=135 DESIGN_JSON=$(REVB_DESIGN135_JSON) \
	    BENCH_DIR=$(REVB_OWN_DIR)/sim/probes135 BENCH_CASES=short_last_line \
	    CASE_FIGURES_short_last_line="short_end_margin_probe_cycles short_end_margin_pclk_cycles" || status=1; \
	  exit $$status,$(REVB_OWN_DIR)/sim/probes135/results.txt $(REVB_OWN_DIR)/sim/probes135/case-results.txt \
	  --key grade135:bench-probes)
	@$(call own_step,atpg,$(revb_sources) && $(REVB_MAKE) atpg atpg-selftest atpg-target)
	@$(call own_step,pattern-sim,$(REVB_MAKE) pattern-sim pattern-sim-fault)
	@$(call own_step,bench-cases,$(call revb_description,$(REVB_DESIGN_JSON)) \
	  && $(REVB_MAKE) bench-cases DESIGN_JSON=$(REVB_DESIGN_JSON))
	@$(call own_step,bench-cases-135,rm -f $(REVB_OWN_DIR)/sim/bench135/case-results.txt; \
	  $(call revb_description,$(REVB_DESIGN135_JSON)) \
	  && $(REVB_MAKE) bench-cases GRADE=135 DESIGN_JSON=$(REVB_DESIGN135_JSON),\
	  $(REVB_OWN_DIR)/sim/bench135/case-results.txt --key grade135:bench-cases)
	@$(call own_step,atpg-transition,$(revb_sources) && $(REVB_MAKE) atpg-transition atpg-transition-selftest \
	  atpg-transition-target atspeed-untimed)
	@$(call own_step,atspeed-untimed-135,$(REVB_MAKE) atspeed-untimed ATSPEED_GRADE=135)
	@$(call own_step,pattern-atspeed,$(REVB_MAKE) pattern-atspeed-all)
	@$(call own_step,pattern-atspeed-135,$(REVB_MAKE) pattern-atspeed-all ATSPEED_GRADE=135)
	@$(call own_step,floorplan,python3 scripts/check_floorplan.py $(REVB_FINAL_DEF) \
	  --chains $(REVB_RESULTS)/scan_chains.txt)
	@$(call own_step,tm2-spacing,$(PYTHON_EXE) scripts/check_tm2_spacing.py $(REVB_RESULTS)/final.gds)
	@$(call own_step,placement,python3 scripts/check_eco_placement.py $(REVB_RELEASE_DEF) $(REVB_FINAL_DEF))
	@$(call own_step,spares,python3 scripts/check_spares.py $(REVB_FINAL_DEF) --reference $(REVB_RELEASE_DEF) \
	  --write $(REVB_OWN_DIR)/spares.txt $(if $(REVB_SPARES_EXPECTED),--expected $(REVB_SPARES_EXPECTED)))
	@$(if $(filter 1,$(REVB_DENSITY_STEPS)),$(MAKE) --no-print-directory own-checks-revb-density,true)

# Without the current-density steps and the summary, for make signoff, which runs them after the sign-off runs.
.PHONY: own-checks-revb-early own-checks-revb-density
# The steps run one at a time even beside the sign-off runs: a step's targets, such as atpg and atpg-target, are
# ordered only by the command line.
own-checks-revb-early:
	@mkdir -p $(REVB_OWN_DIR)
	@$(MAKE) --no-print-directory -j 1 own-checks-revb-run REVB_DENSITY_STEPS=0

# The current-density steps read the sign-off runs, so make signoff runs them once both runs have ended.
own-checks-revb-density: OWN_DIR = $(REVB_OWN_DIR)
own-checks-revb-density:
	@$(call own_step,current-density,python3 scripts/check_current_density.py $(REVB_SIGNOFF_OUT) --scale 1.25 \
	  --def $(REVB_FINAL_DEF))
	@$(call own_step,current-density-135,python3 scripts/check_current_density.py $(REVB_SIGNOFF135_OUT) \
	  --scale 1.25 --def $(REVB_FINAL_DEF))
	@$(own_summary)

# AT-SPEED PATTERN RUNS
# The subset without delays and with SDF at slow and fast, the run with one cell slowed, which must fail, and the
# self-test of the tester rules, at the first grade or at ATSPEED_GRADE. The four simulations run side by side,
# PATTERN_ATSPEED_JOBS at a time and PATTERN_THREADS threads each.
PATTERN_SDF_SLOW = $(PATTERN_SIM_DIR)/sdf/nacre_slow.sdf
PATTERN_SDF_FAST = $(PATTERN_SIM_DIR)/sdf/nacre_fast.sdf
PATTERN_ATSPEED_JOBS ?= 4
PATTERN_ATSPEED_RUN.zero = pattern-sim-atspeed
PATTERN_ATSPEED_RUN.slow = pattern-sim-atspeed PATTERN_SDF=$(PATTERN_SDF_SLOW)
PATTERN_ATSPEED_RUN.fast = pattern-sim-atspeed PATTERN_SDF=$(PATTERN_SDF_FAST)
PATTERN_ATSPEED_RUN.delay = pattern-sim-atspeed-delay

.PHONY: pattern-atspeed-all
pattern-atspeed-all:
	@$(call atspeed_grade,pattern-atspeed-all)
	@echo "pattern-atspeed-all: $(ATSPEED_SDC), launch to capture $(ATSPEED_PERIOD) ns, in $(PATTERN_ATSPEED_DIR)"
	$(MAKE) --no-print-directory pattern-sdf PATTERN_SDF_CORNER=slow
	$(MAKE) --no-print-directory pattern-sdf PATTERN_SDF_CORNER=fast
	@mkdir -p $(PATTERN_ATSPEED_DIR); failed=0; running=""; \
	finish() { set -- $$running; run=$$1; shift; running="$$*"; \
	  wait $${run#*:} || failed=1; echo "== $${run%%:*}"; tail -n 12 $(PATTERN_ATSPEED_DIR)/$${run%%:*}.log; }; \
	$(foreach run,zero slow fast delay,\
	  $(MAKE) --no-print-directory $(PATTERN_ATSPEED_RUN.$(run)) > $(PATTERN_ATSPEED_DIR)/$(run).log 2>&1 & \
	  running="$$running $(run):$$!"; set -- $$running; if [ $$# -ge $(PATTERN_ATSPEED_JOBS) ]; then finish; fi;) \
	while [ -n "$$running" ]; do finish; done; \
	[ $$failed -eq 0 ]
	$(MAKE) --no-print-directory pattern-sim-atspeed-selftest

# PICTURES
# The README's layout picture and the global-route congestion map, drawn from
# the build and committed under doc/images.
.PHONY: pictures
pictures:
	mkdir -p doc/images
	PICTURE_DB=$(RESULTS)/final.odb PICTURE_UM_PER_PIXEL=4.5 PICTURE_OUT=doc/images/layout.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_OPEN_EXE) -no_init -no_splash -threads 2 -exit flow/picture.tcl
	cp $(BUILD_DIR)/reports/congestion.png doc/images/congestion.png
