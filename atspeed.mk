# SPEED GRADE
# The at-speed checks take the first grade's constraints unless ATSPEED_GRADE names another grade, whose constraints
# are in constraints/grade<N>/ (ATSPEED_GRADE=135). The launch-to-capture spacing of the pattern bench and the
# slowed-cell run come from the clock period in those constraints, and each grade's runs go to a folder of its own.
ATSPEED_GRADE ?=
ATSPEED_SDC = constraints/$(if $(ATSPEED_GRADE),grade$(ATSPEED_GRADE)/)atspeed.sdc
ATSPEED_GRADE_FOLDER = $(if $(ATSPEED_GRADE),/grade$(ATSPEED_GRADE))
ATSPEED_PERIOD = $(shell sed -nE 's/^create_clock -name clk -period ([0-9.]+) .*/\1/p' $(ATSPEED_SDC) 2> /dev/null)
ATSPEED_PERIOD_PS = $(if $(ATSPEED_PERIOD),$(shell awk 'BEGIN { printf "%d", $(ATSPEED_PERIOD) * 1000 + 0.5 }'))

# Fails where the grade has no at-speed constraints or its clock period cannot be read from them.
atspeed_grade = test -f $(ATSPEED_SDC) || { echo "$(1): no at-speed constraints $(ATSPEED_SDC)"; exit 1; }; \
  test -n "$(ATSPEED_PERIOD_PS)" || { echo "$(1): no clk period in $(ATSPEED_SDC)"; exit 1; }

# AT-SPEED MASKS
# The endpoints that the at-speed constraints leave without a check, made from the routed netlist. The committed
# list is what the transition ATPG masks; the check fails where static timing, the committed list and the ATPG's
# masks differ.
ATSPEED_DIR ?= build/atspeed
ATSPEED_RUN_DIR = $(ATSPEED_DIR)$(ATSPEED_GRADE_FOLDER)
ATSPEED_LIST = constraints/atspeed_untimed.txt
ATSPEED_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ATSPEED_LIBS = $(ATSPEED_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(ATSPEED_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
               $(ATSPEED_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
ATSPEED_MASKS ?= $(ATPG_TRANSITION_DIR)/masks_used.txt

.PHONY: atspeed-untimed atspeed-untimed-list

$(ATSPEED_RUN_DIR)/untimed.log: $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(ATSPEED_SDC) \
                                constraints/common.sdc scripts/atspeed/untimed.tcl
	@$(call atspeed_grade,atspeed-untimed)
	@mkdir -p $(ATSPEED_RUN_DIR)
	UNTIMED_LIBS="$(ATSPEED_LIBS)" UNTIMED_NETLIST=$(RESULTS)/6_final.v UNTIMED_SPEF=$(RESULTS)/6_final.spef \
	  UNTIMED_SDC=$(ATSPEED_SDC) sta -no_init -no_splash -exit scripts/atspeed/untimed.tcl > $@.part 2>&1 \
	  || { tail -20 $@.part; exit 1; }
	mv $@.part $@

# Writes the list again from the layout; commit it with the layout change that moved it.
atspeed-untimed-list: $(ATSPEED_RUN_DIR)/untimed.log
	python3 scripts/atspeed/untimed_list.py --log $< --write $(ATSPEED_LIST)

atspeed-untimed: $(ATSPEED_RUN_DIR)/untimed.log
	@echo "atspeed-untimed: constraints $(ATSPEED_SDC), clk period $(ATSPEED_PERIOD) ns"
	python3 scripts/atspeed/untimed_list.py --log $< --committed $(ATSPEED_LIST) --masks $(ATSPEED_MASKS)
