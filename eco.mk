# REVISION B
# Revision B is a metal-only change on release 1.4's routed database. The RTL, model and bench of release 1.4 stay
# in rtl/, model/ and tb/. eco/*.patch turn a copy of them into revision B's sources, which synthesis maps to the
# netlist that equivalence compares with the layout.
REVB_DIR ?= build/revb
REVB_SRC = $(REVB_DIR)/src
REVB_RESULTS = $(REVB_DIR)/results
REVB_PATCHES ?= eco/rtl.patch eco/model.patch eco/tb.patch
REVB_STAGE = flow/stage.sh $(REVB_DIR)/stamps

.PHONY: eco-sources eco-synth

eco-sources:
	@for patch in $(REVB_PATCHES); do \
	  test -s $$patch || { echo "eco-sources: $$patch is missing or empty"; exit 1; }; \
	done
	rm -rf $(REVB_SRC) && mkdir -p $(REVB_SRC)
	cp -r rtl model tb $(REVB_SRC)/
	@for patch in $(REVB_PATCHES); do \
	  echo "eco-sources: applying $$patch"; \
	  patch -s -p1 -d $(REVB_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@if find $(REVB_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "eco-sources: a patch left rejects"; exit 1; fi

REVB_RTL_FILES = $(patsubst rtl/%,$(REVB_SRC)/rtl/%,$(RTL_FILES))

eco-synth: eco-sources
	@$(REVB_STAGE) synth "" $(REVB_RESULTS)/synth.v $(REVB_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk \
	  -- $(MAKE) --no-print-directory eco-synth-run RTL_FILES="$(REVB_RTL_FILES)"

.PHONY: eco-synth-run
eco-synth-run:
	mkdir -p $(REVB_RESULTS) $(REVB_DIR)/logs $(REVB_DIR)/reports
	$(SYNTH_CMD) -out $(REVB_RESULTS)/synth.v -stat $(REVB_DIR)/reports/synth_stat.txt \
	  > $(REVB_DIR)/logs/1_1_synth.log 2>&1 || { tail -20 $(REVB_DIR)/logs/1_1_synth.log; exit 1; }

# ECO STAGE
# The patch (eco/revb_patch.tcl) is applied to release 1.4's final database, the touched nets are routed again, and
# the design is finished as release 1.4 was: report, GDS, seal ring and fill.
REVB_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(REVB_DIR)) \
  RESULTS_DIR=$(abspath $(REVB_RESULTS)) \
  LOG_DIR=$(abspath $(REVB_DIR)/logs) \
  REPORTS_DIR=$(abspath $(REVB_DIR)/reports) \
  OBJECTS_DIR=$(abspath $(REVB_DIR)/objects) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  SDC_FILE=$(abspath $(SDC))
REVB_ECO_FILES = eco/revb.tcl eco/revb_patch.tcl eco/revb_rev_stacks.tcl eco/revb_rev_wiring.tcl flow/timing.tcl $(RESULTS)/6_final.odb \
                 $(RESULTS)/6_final.sdc
REVB_FINAL_FILES = $(FINAL_FILES)
REVB_KEEPOUT_FILE = $(REVB_DIR)/objects/fill_keepout.txt
# The REV inputs are tied through the stacks of eco/revb_rev_stacks.tcl (doc/plan.rst, REV tie stacks), so that a later
# revision can change REV on one layer. REVB_REV_STACKS=0 ties them by ordinary routing, as release-build-6 did.
REVB_REV_STACKS ?= 1

.PHONY: revb-eco revb-eco-run revb-final revb-final-run

revb-eco: final
	@$(REVB_STAGE) eco "" $(REVB_RESULTS)/6_1_fill.odb $(REVB_ECO_FILES) \
	  -- $(MAKE) --no-print-directory revb-eco-run REVB_REV_STACKS=$(REVB_REV_STACKS)

revb-eco-run:
	mkdir -p $(REVB_RESULTS) $(REVB_DIR)/logs $(REVB_DIR)/reports $(REVB_DIR)/objects
	cp $(RESULTS)/6_final.odb $(REVB_RESULTS)/6_0_base.odb
	cp $(RESULTS)/6_final.sdc $(REVB_RESULTS)/6_0_base.sdc
	REVB_REV_STACKS=$(REVB_REV_STACKS) $(REVB_FLOW) run RUN_SCRIPT=$(abspath eco/revb.tcl) RUN_LOG_NAME_STEM=6_0_eco_revb \
	  REVB_PATCH=$(abspath eco/revb_patch.tcl) NACRE_FLOW_DIR=$(abspath flow)

revb-final: revb-eco revb-chains
	@$(REVB_STAGE) final eco $(REVB_RESULTS)/final.gds $(REVB_FINAL_FILES) -- $(MAKE) --no-print-directory revb-final-run

revb-final-run:
	cp $(REVB_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/6_final.sdc
	$(REVB_FLOW) do-6_report do-gds
	$(REVB_FLOW) run RUN_SCRIPT=$(abspath flow/final_export.tcl) RUN_LOG_NAME_STEM=6_2_export \
	  FILL_KEEPOUT_FILE=$(abspath $(REVB_KEEPOUT_FILE))
	flow/finish_gds.sh $(REVB_RESULTS)/6_final.gds $(REVB_RESULTS)/final.gds $(REVB_DIR)/objects/finish \
	  $(REVB_KEEPOUT_FILE) $(REVB_DIR)/reports/6_fill.rpt > $(REVB_DIR)/logs/6_4_finish_gds.log 2>&1 \
	  || { tail -20 $(REVB_DIR)/logs/6_4_finish_gds.log; exit 1; }
	cp $(REVB_RESULTS)/6_final.def $(REVB_RESULTS)/final.def
	cp $(REVB_RESULTS)/6_final.v $(REVB_RESULTS)/final.v

# REV SWITCH TRIAL
# The ECO stage and its GDS run twice in scratch folders, as drawn and with one REV bit switched on one layer
# (REVB_SWITCH, a bit and a layer). The two final GDS files must differ on that layer and on no other.
REVB_SWITCH ?= 1 Via3
REVB_SWITCH_DIR ?= $(REVB_DIR)/switch

.PHONY: revb-rev-switch
revb-rev-switch:
	rm -rf $(REVB_SWITCH_DIR)
	REVB_REV_STACKS=1 REVB_REV_SWITCH= $(MAKE) --no-print-directory revb-eco-run revb-final-run \
	  REVB_DIR=$(REVB_SWITCH_DIR)/normal
	REVB_REV_STACKS=1 REVB_REV_SWITCH="$(REVB_SWITCH)" $(MAKE) --no-print-directory revb-eco-run revb-final-run \
	  REVB_DIR=$(REVB_SWITCH_DIR)/switched
	grep -qx "REV switch drawn: bit $(word 1,$(REVB_SWITCH)) on $(word 2,$(REVB_SWITCH))" \
	  $(REVB_SWITCH_DIR)/switched/reports/6_0_eco_revb.rpt
	python3 scripts/layer_diff.py $(REVB_SWITCH_DIR)/normal/results/final.gds \
	  $(REVB_SWITCH_DIR)/switched/results/final.gds --expect $(word 2,$(REVB_SWITCH))

# SCAN CHAINS
# Release 1.4's chain file with POLARITY ahead of phase[0] in chain 1.
.PHONY: revb-chains
revb-chains: final
	@mkdir -p $(REVB_RESULTS)
	@$(REVB_STAGE) chains "" $(REVB_RESULTS)/scan_chains.txt eco/revb_chains.py $(RESULTS)/scan_chains.txt \
	  -- python3 eco/revb_chains.py $(RESULTS)/scan_chains.txt $(REVB_RESULTS)/scan_chains.txt

# VIEWS
# Revision B's hand-off views, written as release 1.4's are, one corner to a session.
.PHONY: revb-views
revb-views: revb-final
	@$(REVB_STAGE) views final $(REVB_DIR)/views/$(DESIGN_TOP).pads.txt $(VIEW_FILES) \
	  -- $(MAKE) --no-print-directory views-run BUILD_DIR=$(REVB_DIR)

# PATH FIGURES
# Slack through the points that the patch joins, on release 1.4's database and on revision B's, at the grade of
# MODE_SDC_DIR (grade 135 by default; constraints/ for the first grade).
REVB_PATHS_SDC_DIR ?= $(abspath constraints/grade135)
REVB_PATHS_TAG ?= 135

.PHONY: revb-paths
revb-paths:
	$(FLOW) run RUN_SCRIPT=$(abspath eco/revb_paths.tcl) RUN_LOG_NAME_STEM=6_5_revb_paths_base$(REVB_PATHS_TAG) \
	  PATHS_DB=6_final.odb PATHS_REPORT=$(abspath $(REVB_DIR)/reports/paths_base$(REVB_PATHS_TAG).txt) \
	  NACRE_FLOW_DIR=$(abspath flow) MODE_SDC_DIR=$(REVB_PATHS_SDC_DIR)
	$(REVB_FLOW) run RUN_SCRIPT=$(abspath eco/revb_paths.tcl) RUN_LOG_NAME_STEM=6_5_revb_paths$(REVB_PATHS_TAG) \
	  PATHS_DB=6_final.odb PATHS_REPORT=$(abspath $(REVB_DIR)/reports/paths_revb$(REVB_PATHS_TAG).txt) \
	  NACRE_FLOW_DIR=$(abspath flow) MODE_SDC_DIR=$(REVB_PATHS_SDC_DIR)

# SRAM ACCESS POWER AT GRADE 135
# HIST's access power on the grade's peak load, lines 656 pixel clocks apart, for signoff/nacre135_revb.toml.
.PHONY: revb-sram-power-135
revb-sram-power-135: eco-sources
	$(MAKE) --no-print-directory sram-power-fast GRADE=135 DESIGN_JSON=design135_revb.json \
	  POWER_RUN="+test=workload +line_spacing=656" POWER_DIR=$(REVB_DIR)/power135

# SIGN-OFF RUNS
# The sign-off command on both configurations of revision B, each into its own folder, with its log beside the own
# checks' logs.
REVB_SIGNOFF_OUT ?= build/signoff/nacre_revb
REVB_SIGNOFF135_OUT ?= build/signoff/nacre135_revb
REVB_LOG_DIR = $(REVB_DIR)/own

.PHONY: signoff-revb-run signoff135-revb-run signoff-revb-pair

signoff-revb-pair:
	@$(MAKE) --no-print-directory signoff-revb-run; status=$$?; \
	  $(MAKE) --no-print-directory signoff135-revb-run || status=1; exit $$status

signoff-revb-run:
	mkdir -p $(REVB_LOG_DIR)
	signoff run signoff/nacre_revb.toml -j 4 $(SIGNOFF_FLAGS) --out $(REVB_SIGNOFF_OUT) 2>&1 \
	  | tee $(REVB_LOG_DIR)/signoff.log; $(call signoff_verdict_line,$(REVB_LOG_DIR)/signoff.log)

signoff135-revb-run:
	mkdir -p $(REVB_LOG_DIR)
	signoff run signoff/nacre135_revb.toml -j 4 $(SIGNOFF_FLAGS) --out $(REVB_SIGNOFF135_OUT) 2>&1 \
	  | tee $(REVB_LOG_DIR)/signoff135.log; $(call signoff_verdict_line,$(REVB_LOG_DIR)/signoff135.log)
