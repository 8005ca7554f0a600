# AT-SPEED MASKS
# The endpoints that the at-speed constraints leave without a check, made from the routed netlist. The committed
# list is what the transition ATPG masks; the check fails where static timing, the committed list and the ATPG's
# masks differ.
ATSPEED_DIR = build/atspeed
ATSPEED_LIST = constraints/atspeed_untimed.txt
ATSPEED_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ATSPEED_LIBS = $(ATSPEED_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(ATSPEED_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
               $(ATSPEED_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
ATSPEED_MASKS ?= build/atpg/transition/masks_used.txt

.PHONY: atspeed-untimed atspeed-untimed-list

$(ATSPEED_DIR)/untimed.log: $(RESULTS)/6_final.v $(RESULTS)/6_final.spef constraints/atspeed.sdc \
                            constraints/common.sdc scripts/atspeed/untimed.tcl
	@mkdir -p $(ATSPEED_DIR)
	UNTIMED_LIBS="$(ATSPEED_LIBS)" UNTIMED_NETLIST=$(RESULTS)/6_final.v UNTIMED_SPEF=$(RESULTS)/6_final.spef \
	  UNTIMED_SDC=constraints/atspeed.sdc sta -no_init -no_splash -exit scripts/atspeed/untimed.tcl > $@.part 2>&1 \
	  || { tail -20 $@.part; exit 1; }
	mv $@.part $@

# Writes the list again from the layout; commit it with the layout change that moved it.
atspeed-untimed-list: $(ATSPEED_DIR)/untimed.log
	python3 scripts/atspeed/untimed_list.py --log $< --write $(ATSPEED_LIST)

atspeed-untimed: $(ATSPEED_DIR)/untimed.log
	python3 scripts/atspeed/untimed_list.py --log $< --committed $(ATSPEED_LIST) --masks $(ATSPEED_MASKS)
