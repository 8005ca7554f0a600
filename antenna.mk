# ANTENNA
# The strict copy of the kit's antenna deck runs on the final layout by
# default, and on any other with ANTENNA_GDS=path.
ANTENNA_GDS ?= $(BUILD_DIR)/results/final.gds
ANTENNA_DIR ?= build/antenna

.PHONY: antenna antenna-plain

antenna:
	scripts/antenna_strict.sh $(ANTENNA_GDS) $(ANTENNA_DIR) strict

antenna-plain:
	scripts/antenna_strict.sh $(ANTENNA_GDS) $(ANTENNA_DIR) plain
