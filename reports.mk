# HAND-OFF REPORTS
# The drop and current density reports of a sign-off run and the pad list
# table of the views step. Full reports go to REPORTS_OUT, and report-docs
# copies the excerpts and the drop picture into doc/.
SIGNOFF_OUT ?= build/signoff/nacre
SIGNOFF_RUN ?=
REPORT_DEF ?= $(BUILD_DIR)/results/final.def
REPORTS_OUT ?= $(BUILD_DIR)/reports/handoff
PAD_LIST = $(BUILD_DIR)/views/$(DESIGN_TOP).pads

RUN_NAME = $(if $(SIGNOFF_RUN),--run $(SIGNOFF_RUN))

.PHONY: ir-report current-density-report pad-list-table report-docs

ir-report:
	python3 scripts/ir_report.py $(SIGNOFF_OUT) --def $(REPORT_DEF) $(RUN_NAME) \
	  --out $(REPORTS_OUT)/ir_report.txt --rst $(REPORTS_OUT)/ir_report.rst --png $(REPORTS_OUT)/ir_drop.png

current-density-report:
	python3 scripts/current_density_report.py $(SIGNOFF_OUT) --def $(REPORT_DEF) --scale 1.25 $(RUN_NAME) \
	  --out $(REPORTS_OUT)/current_density.txt --rst $(REPORTS_OUT)/current_density.rst

# The views step writes the table too; this redraws it from the pad list alone.
pad-list-table:
	python3 scripts/pad_list_rst.py $(PAD_LIST).txt $(PAD_LIST).rst

report-docs: ir-report current-density-report pad-list-table
	cp $(REPORTS_OUT)/ir_report.rst doc/ir_report.rst
	cp $(REPORTS_OUT)/current_density.rst doc/current_density.rst
	cp $(PAD_LIST).rst doc/pad_list.rst
	mkdir -p doc/images
	cp $(REPORTS_OUT)/ir_drop.png doc/images/ir_drop.png
