# SIGN-OFF
# make signoff rebuilds the design to GDS and its hand-off views, runs the
# sign-off command over every check, then the project's own checks of what
# the command does not measure. Each step logs to build/signoff/own/NAME.log.
SIGNOFF_OUT ?= build/signoff/nacre
SIGNOFF_FLAGS ?=
OWN_DIR = build/signoff/own
FINAL_DEF = $(RESULTS)/final.def
FINAL_GDS = $(RESULTS)/final.gds

own_step = echo "signoff: $(1)"; \
  if ( $(2) ) > $(OWN_DIR)/$(1).log 2>&1; then result=passed; else result=failed; tail -n 20 $(OWN_DIR)/$(1).log; fi; \
  printf '%-16s %s\n' $(1) $$result | tee -a $(OWN_DIR)/steps.txt

.PHONY: signoff signoff-run own-checks

signoff: views
	@$(MAKE) --no-print-directory signoff-run own-checks

signoff-run:
	mkdir -p $(OWN_DIR)
	signoff run signoff/nacre.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(OWN_DIR)/signoff.log; \
	  tail -n 1 $(OWN_DIR)/signoff.log | grep -Eq '^SIGNOFF (PASS|OPEN) '

own-checks:
	@rm -f $(OWN_DIR)/steps.txt && mkdir -p $(OWN_DIR)
	@$(call own_step,scan-sim,$(MAKE) --no-print-directory scan-sim scan-sim-selftest)
	@$(call own_step,xprop,$(MAKE) --no-print-directory xprop xprop-selftest)
	@$(call own_step,bench-probes,$(MAKE) --no-print-directory bench-probes)
	@$(call own_step,atpg,$(MAKE) --no-print-directory atpg atpg-selftest atpg-target)
	@$(call own_step,pattern-sim,$(MAKE) --no-print-directory pattern-sim pattern-sim-fault)
	@$(call own_step,bench-cases,$(MAKE) --no-print-directory bench-cases)
	@$(call own_step,atpg-transition,$(MAKE) --no-print-directory atpg-transition atpg-transition-selftest \
	  atpg-transition-target atspeed-untimed)
	@$(call own_step,pattern-atspeed,$(MAKE) --no-print-directory pattern-atspeed-all)
	@$(call own_step,floorplan,python3 scripts/check_floorplan.py $(FINAL_DEF) --chains $(RESULTS)/scan_chains.txt)
	@$(call own_step,tm2-spacing,$(PYTHON_EXE) scripts/check_tm2_spacing.py $(FINAL_GDS))
	@$(call own_step,current-density,python3 scripts/check_current_density.py $(SIGNOFF_OUT) --scale 1.25 --def $(FINAL_DEF))
	@cat $(OWN_DIR)/steps.txt; failed=$$(grep -c ' failed$$' $(OWN_DIR)/steps.txt); \
	  passed=$$(grep -c ' passed$$' $(OWN_DIR)/steps.txt); echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# AT-SPEED PATTERN RUNS
# The subset without delays and with SDF at slow and fast, the run with one cell slowed, which must fail, and the
# self-test of the tester rules. The four simulations run side by side, four threads each.
PATTERN_SDF_SLOW = build/pattern_sim/sdf/nacre_slow.sdf
PATTERN_SDF_FAST = build/pattern_sim/sdf/nacre_fast.sdf

.PHONY: pattern-atspeed-all
pattern-atspeed-all:
	$(MAKE) --no-print-directory pattern-sdf PATTERN_SDF_CORNER=slow
	$(MAKE) --no-print-directory pattern-sdf PATTERN_SDF_CORNER=fast
	@$(MAKE) --no-print-directory pattern-sim-atspeed > build/pattern_sim/atspeed-zero.log 2>&1 & zero=$$!; \
	$(MAKE) --no-print-directory pattern-sim-atspeed PATTERN_SDF=$(PATTERN_SDF_SLOW) \
	  > build/pattern_sim/atspeed-slow.log 2>&1 & slow=$$!; \
	$(MAKE) --no-print-directory pattern-sim-atspeed PATTERN_SDF=$(PATTERN_SDF_FAST) \
	  > build/pattern_sim/atspeed-fast.log 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory pattern-sim-atspeed-delay > build/pattern_sim/atspeed-delay.log 2>&1 & delay=$$!; \
	failed=0; \
	for run in zero:$$zero slow:$$slow fast:$$fast delay:$$delay; do \
	  wait $${run#*:} || failed=1; echo "== $${run%%:*}"; tail -n 12 build/pattern_sim/atspeed-$${run%%:*}.log; \
	done; \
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
