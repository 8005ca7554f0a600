# HAND-OFF REPORTS
# The drop and current density reports of a sign-off run and the pad list
# table of the views step. Full reports go to REPORTS_OUT, and report-docs
# copies the excerpts and the drop picture into doc/.
SIGNOFF_OUT ?= build/signoff/nacre
SIGNOFF135_OUT ?= build/signoff/nacre135
SIGNOFF_RUN ?=
SIGNOFF135_RUN ?=
REPORT_DEF ?= $(BUILD_DIR)/results/final.def
REPORTS_OUT ?= $(BUILD_DIR)/reports/handoff
PAD_LIST = $(BUILD_DIR)/views/$(DESIGN_TOP).pads

RUN_NAME = $(if $(SIGNOFF_RUN),--run $(SIGNOFF_RUN))
RUN135_NAME = $(if $(SIGNOFF135_RUN),--run $(SIGNOFF135_RUN))
GRADE_SECTION = --section "Speed grade 135"

.PHONY: ir-report current-density-report ir-report-135 current-density-report-135 pad-list-table report-docs

ir-report:
	python3 scripts/ir_report.py $(SIGNOFF_OUT) --def $(REPORT_DEF) $(RUN_NAME) \
	  --out $(REPORTS_OUT)/ir_report.txt --rst $(REPORTS_OUT)/ir_report.rst --png $(REPORTS_OUT)/ir_drop.png

current-density-report:
	python3 scripts/current_density_report.py $(SIGNOFF_OUT) --def $(REPORT_DEF) --scale 1.25 $(RUN_NAME) \
	  --out $(REPORTS_OUT)/current_density.txt --rst $(REPORTS_OUT)/current_density.rst

# The 135 MHz grade's run on the same layout, as a section that follows the first grade's excerpt.
ir-report-135:
	python3 scripts/ir_report.py $(SIGNOFF135_OUT) --def $(REPORT_DEF) $(RUN135_NAME) $(GRADE_SECTION) \
	  --out $(REPORTS_OUT)/ir_report_135.txt --rst $(REPORTS_OUT)/ir_report_135.rst --png $(REPORTS_OUT)/ir_drop_135.png

current-density-report-135:
	python3 scripts/current_density_report.py $(SIGNOFF135_OUT) --def $(REPORT_DEF) --scale 1.25 $(RUN135_NAME) \
	  $(GRADE_SECTION) --out $(REPORTS_OUT)/current_density_135.txt --rst $(REPORTS_OUT)/current_density_135.rst

# The views step writes the table too; this redraws it from the pad list alone.
pad-list-table:
	python3 scripts/pad_list_rst.py $(PAD_LIST).txt $(PAD_LIST).rst

report-docs: ir-report current-density-report ir-report-135 current-density-report-135 pad-list-table
	{ cat $(REPORTS_OUT)/ir_report.rst; echo; cat $(REPORTS_OUT)/ir_report_135.rst; } > doc/ir_report.rst
	{ cat $(REPORTS_OUT)/current_density.rst; echo; cat $(REPORTS_OUT)/current_density_135.rst; } > doc/current_density.rst
	cp $(PAD_LIST).rst doc/pad_list.rst
	mkdir -p doc/images
	cp $(REPORTS_OUT)/ir_drop.png doc/images/ir_drop.png
	cp $(REPORTS_OUT)/ir_drop_135.png doc/images/ir_drop_135.png
