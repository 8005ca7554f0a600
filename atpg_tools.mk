# OPEN ATPG TOOLS
# quaigh reads the BENCH view and Fault the cell view. Both run under the same
# wall-clock, core and memory limits, and a run stopped at the limit fails.
ATPG_TOOLS_DIR = build/atpg_tools
ATPG_TOOLS_NETLIST ?= $(RESULTS)/6_final.v
ATPG_TOOLS_SECONDS = 1200
ATPG_TOOLS_CPUS = 0-3
ATPG_TOOLS_MEMORY_KB = 25165824

# INSTALL
# quaigh 0.0.6 does not build here: a dependency's build script clones a
# repository that this machine cannot reach. 0.0.5 builds from crates.io.
ATPG_TOOLS_ROOT = build/tools
QUAIGH ?= $(ATPG_TOOLS_ROOT)/quaigh/bin/quaigh
FAULT_VENV ?= $(ATPG_TOOLS_ROOT)/fault-venv

$(ATPG_TOOLS_ROOT)/quaigh/bin/quaigh:
	cargo install quaigh --version 0.0.5 --root $(abspath $(ATPG_TOOLS_ROOT)/quaigh)

$(ATPG_TOOLS_ROOT)/fault-venv/bin/fault:
	python3 -m venv $(ATPG_TOOLS_ROOT)/fault-venv
	$(ATPG_TOOLS_ROOT)/fault-venv/bin/pip install --disable-pip-version-check fault-dft==0.9.4

.PHONY: atpg-tools-install
atpg-tools-install: $(ATPG_TOOLS_ROOT)/quaigh/bin/quaigh $(ATPG_TOOLS_ROOT)/fault-venv/bin/fault

ATPG_TOOLS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ATPG_TOOLS_LIBERTY = --liberty $(ATPG_TOOLS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                     --liberty $(ATPG_TOOLS_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                     --liberty $(ATPG_TOOLS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
ATPG_TOOLS_MODELS = -c $(ATPG_TOOLS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    -I $(ATPG_TOOLS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    -I $(ATPG_TOOLS_KIT)/sg13g2_io/verilog/sg13g2_io.v

# clk is held low as well, because outputs are strobed before the capture pulse.
ATPG_TOOLS_HOLD = --hold test_mode=1 --hold scan_en=0 --hold vin_pclk=0 --hold spi_sclk=0 --hold clk=0

EXPORT_VIEW = python3 scripts/atpg_export/export_view.py
PATTERN_LIST = python3 scripts/atpg_export/pattern_list.py
TIMED_RUN = scripts/atpg_export/timed_run.sh $(ATPG_TOOLS_SECONDS) $(ATPG_TOOLS_CPUS) $(ATPG_TOOLS_MEMORY_KB)
FAULT = . $(abspath $(FAULT_VENV))/bin/activate && stdbuf -oL -eL fault

.PHONY: atpg-tools-view atpg-tools-check-views atpg-tools-tiny atpg-tools-quaigh atpg-tools-quaigh-uncollapsed \
        atpg-tools-fault

# FULL-SCAN VIEW
# Every SRAM output is an input of the view (macro:INSTANCE/PIN), kept even
# where test mode holds it off, since the cell view still reads it. The tools
# may set these inputs, and make atpg-crosscheck replays them as unknown.
atpg-tools-view:
	@mkdir -p $(ATPG_TOOLS_DIR)
	$(EXPORT_VIEW) $(ATPG_TOOLS_NETLIST) $(ATPG_TOOLS_LIBERTY) $(ATPG_TOOLS_HOLD) \
	  --bench $(ATPG_TOOLS_DIR)/nacre.bench --verilog $(ATPG_TOOLS_DIR)/nacre.cut.v \
	  --map $(ATPG_TOOLS_DIR)/nacre.map --verilog-clock clk > $(ATPG_TOOLS_DIR)/nacre.view.txt 2>&1; \
	  status=$$?; cat $(ATPG_TOOLS_DIR)/nacre.view.txt; exit $$status

# The BENCH view in quaigh's simulator against the cell view in Icarus.
atpg-tools-check-views: atpg-tools-view
	python3 scripts/atpg_export/check_views.py --bench $(ATPG_TOOLS_DIR)/nacre.bench \
	  --verilog $(ATPG_TOOLS_DIR)/nacre.cut.v --map $(ATPG_TOOLS_DIR)/nacre.map --quaigh $(QUAIGH) \
	  $(patsubst -%,--model,$(ATPG_TOOLS_MODELS)) > $(ATPG_TOOLS_DIR)/check_views.txt 2>&1; \
	  status=$$?; cat $(ATPG_TOOLS_DIR)/check_views.txt; exit $$status

# HAND CASE
# Each tool's patterns go through the hand fault list. The check exits 1 for a
# missed testable fault, which is recorded in summary.txt and is a finding
# about the tool; any other failure stops the target.
TINY_DIR = $(ATPG_TOOLS_DIR)/tiny

atpg-tools-tiny:
	@rm -rf $(TINY_DIR) && mkdir -p $(TINY_DIR)
	$(EXPORT_VIEW) tests/cases/atpg_tools/tiny.v $(ATPG_TOOLS_LIBERTY) --hold clk=0 --hold scan_en=0 \
	  --bench $(TINY_DIR)/tiny.bench --verilog $(TINY_DIR)/tiny.cut.v --map $(TINY_DIR)/tiny.map --verilog-clock clk
	$(QUAIGH) atpg $(TINY_DIR)/tiny.bench -o $(TINY_DIR)/quaigh.test > $(TINY_DIR)/quaigh.log 2>&1
	$(QUAIGH) atpg $(TINY_DIR)/tiny.bench --with-redundant-faults -o $(TINY_DIR)/quaigh_all.test \
	  > $(TINY_DIR)/quaigh_all.log 2>&1
	cd $(TINY_DIR) && ($(FAULT) atpg $(ATPG_TOOLS_MODELS) tiny.cut.v --clock clk -o fault.tv.json) \
	  > $(abspath $(TINY_DIR))/fault.log 2>&1
	$(PATTERN_LIST) --map $(TINY_DIR)/tiny.map --quaigh $(TINY_DIR)/quaigh.test -o $(TINY_DIR)/quaigh.txt
	$(PATTERN_LIST) --map $(TINY_DIR)/tiny.map --quaigh $(TINY_DIR)/quaigh_all.test -o $(TINY_DIR)/quaigh_all.txt
	$(PATTERN_LIST) --map $(TINY_DIR)/tiny.map --fault-json $(TINY_DIR)/fault.tv.json -o $(TINY_DIR)/fault.txt
	$(PATTERN_LIST) --map $(TINY_DIR)/tiny.map --fault-json $(TINY_DIR)/fault.raw_tv.json -o $(TINY_DIR)/fault_raw.txt
	@rm -f $(TINY_DIR)/summary.txt; failed=0; \
	for run in quaigh quaigh_all fault fault_raw; do \
	  python3 tests/cases/atpg_tools/check_tiny.py $(TINY_DIR)/$$run.txt > $(TINY_DIR)/$$run.check 2>&1; \
	  status=$$?; echo "$$run exit $$status: $$(tr '\n' ' ' < $(TINY_DIR)/$$run.check)" >> $(TINY_DIR)/summary.txt; \
	  [ $$status -le 1 ] || failed=1; \
	done; cat $(TINY_DIR)/summary.txt; exit $$failed

# FULL DESIGN
atpg-tools-quaigh: atpg-tools-view
	$(TIMED_RUN) $(ATPG_TOOLS_DIR)/quaigh.log $(QUAIGH) atpg $(ATPG_TOOLS_DIR)/nacre.bench \
	  -o $(ATPG_TOOLS_DIR)/quaigh.test
	$(PATTERN_LIST) --map $(ATPG_TOOLS_DIR)/nacre.map --quaigh $(ATPG_TOOLS_DIR)/quaigh.test \
	  -o $(ATPG_TOOLS_DIR)/quaigh_patterns.txt

# quaigh drops faults that it takes for equivalent before it starts. This run
# keeps every fault of its network.
atpg-tools-quaigh-uncollapsed: atpg-tools-view
	$(TIMED_RUN) $(ATPG_TOOLS_DIR)/quaigh_uncollapsed.log $(QUAIGH) atpg $(ATPG_TOOLS_DIR)/nacre.bench \
	  --with-redundant-faults -o $(ATPG_TOOLS_DIR)/quaigh_uncollapsed.test
	$(PATTERN_LIST) --map $(ATPG_TOOLS_DIR)/nacre.map --quaigh $(ATPG_TOOLS_DIR)/quaigh_uncollapsed.test \
	  -o $(ATPG_TOOLS_DIR)/quaigh_uncollapsed_patterns.txt

# Fault writes its test benches and pyverilog tables into the working folder.
# FAULT_OPTIONS="-v 4 --ceiling 4" with FAULT_RUN=fault_batch times a single
# batch of four vectors (-m 0 runs no batch at all). stdbuf lets Fault's
# progress lines reach the log before a stop.
FAULT_RUN ?= fault
FAULT_OPTIONS ?=

atpg-tools-fault: atpg-tools-view
	@rm -rf $(ATPG_TOOLS_DIR)/$(FAULT_RUN) && mkdir -p $(ATPG_TOOLS_DIR)/$(FAULT_RUN)
	cd $(ATPG_TOOLS_DIR)/$(FAULT_RUN) && $(abspath $(firstword $(TIMED_RUN))) $(wordlist 2,4,$(TIMED_RUN)) fault.log \
	  bash -c '$(FAULT) atpg $(ATPG_TOOLS_MODELS) $(FAULT_OPTIONS) ../nacre.cut.v --clock clk -o fault.tv.json'

# TESTS
.PHONY: atpg-tools-test
atpg-tools-test:
	QUAIGH=$(abspath $(QUAIGH)) python3 -m pytest -q tests/test_atpg_tools.py
