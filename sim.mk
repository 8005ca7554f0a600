# TESTBENCH
# Verilator builds the bench of design.json on the RTL with the kit's own cell, pad and SRAM models, and every run
# of design.json must end with BENCH PASS.
SIM_DIR = build/sim
BENCH_DIR ?= $(SIM_DIR)/bench
BENCH_THREADS = 4
BENCH_RUN_SECONDS = 600

design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')

BENCH_TOP := $(call design_field,d["bench"]["top"])
BENCH_FILES := $(call design_field," ".join(d["bench"]["files"]))
BENCH_RTL := $(call design_field," ".join(d["files"]))
BENCH_PERIOD_NS := $(call design_field,d["clocks"][0]["period_ns"])

SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
             $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
             $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The kit's input pad has an inout pad pin, which Verilator refuses (ASSIGNIN) where an input port drives it.
# An elaboration-time $fatal is only a warning under -Wno-fatal, so it is made an error again.
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Werror-USERFATAL -j $(BENCH_THREADS)

# Extra build flags and plusargs, for example a random start state:
#   make bench BENCH_BUILD_FLAGS="--x-initial unique" BENCH_RUN_FLAGS="+verilator+rand+reset+2 +verilator+seed+7"
BENCH_BUILD_FLAGS ?=
BENCH_RUN_FLAGS ?=

.PHONY: bench bench-build

bench-build:
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_RTL)" -a -n "$(BENCH_PERIOD_NS)" \
	  || { echo "bench: design.json gave no bench top, RTL or clock period"; exit 1; }
	@for model in $(SIM_MODELS); do \
	  test -f $$model || { echo "bench: kit model $$model is missing"; exit 1; }; \
	done
	@mkdir -p $(BENCH_DIR)/logs
	@echo "bench: building $(BENCH_TOP) in $(BENCH_DIR)"
	@verilator $(VERILATOR_FLAGS) $(BENCH_BUILD_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_FILES) $(BENCH_RTL) $(SIM_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(BENCH_DIR)/build.log | head -40; exit 1; }

# Four runs go side by side. A run passes when it exits 0, prints no BENCH FAIL and its last line is BENCH PASS.
# Verilator's own closing lines, which begin with "- ", are not the bench's.
bench: bench-build
	@rm -f $(BENCH_DIR)/logs/*.log $(BENCH_DIR)/results.txt
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(BENCH_DIR)/plusargs.txt
	@test -s $(BENCH_DIR)/plusargs.txt || { echo "bench: design.json lists no runs"; exit 1; }
	@tr '\n' '\0' < $(BENCH_DIR)/plusargs.txt | xargs -0 -P $(BENCH_THREADS) -I{} sh -c ' \
	  name=$$(echo "$$1" | sed "s/+//g; s/ /,/g"); log=$(BENCH_DIR)/logs/$$name.log; start=$$(date +%s); \
	  timeout $(BENCH_RUN_SECONDS) $(BENCH_DIR)/obj/V$(BENCH_TOP) $$1 $(BENCH_RUN_FLAGS) \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; last=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then result=passed; \
	  else result="failed (exit $$status): $$(grep -m 1 "BENCH FAIL\|%Error" $$log || echo "$$last")"; fi; \
	  printf "%-24s %4d s  %s\n" "$$name" $$(( $$(date +%s) - start )) "$$result" | tee -a $(BENCH_DIR)/results.txt \
	  ' _ {}
	@passed=$$(grep -c '  passed$$' $(BENCH_DIR)/results.txt); total=$$(wc -l < $(BENCH_DIR)/plusargs.txt); \
	  echo "$$passed passed, $$(( total - passed )) failed"; [ $$passed -eq $$total ]

# RTL PROBES
# The same bench with internal probes: gated clocks that must stay still in blanking, registers that must load
# through the test clock multiplexers and open gates in scan shift, and the lost frame start's exact cycle. The
# sign-off's benches may not look inside the design, so this build is an own check on the RTL alone.
PROBE_DIR = $(SIM_DIR)/probes
PROBE_FILES = tb/nacre_tb_pkg.sv tb/nacre_tb_sink.sv tb/nacre_tb_probes.sv tb/nacre_tb.sv

.PHONY: bench-probes

bench-probes:
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(PROBE_DIR) BENCH_FILES="$(PROBE_FILES)" \
	  BENCH_BUILD_FLAGS="+define+NACRE_TB_PROBES $(BENCH_BUILD_FLAGS)"
	@for run in smoke overflow resets; do \
	  grep -q 'ns] probe: ' $(PROBE_DIR)/logs/test=$$run.log \
	    || { echo "bench-probes: the run $$run printed no probe summary"; exit 1; }; \
	done
