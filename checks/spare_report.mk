# Spare cell islands of the tile and the top

SPARE_TILE_DEF ?= build/abt_tile_spares/finish.def
SPARE_TOP_DEF ?= build/abt_top_spares/top_finish.def
# The metal fix's top, whose spares a fix may have taken
SPARE_USED_DEF ?= build/abt_top_metal_eco/top_finish.def

SPARE_REPORT_DIR := build/spare_report
SPARE_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
SPARE_REPORT = python3 checks/spare_report.py --lef $(SPARE_LEFS)

spare-report:
	$(SPARE_REPORT) --tile $(SPARE_TILE_DEF) --top $(SPARE_TOP_DEF) --report $(SPARE_REPORT_DIR)/spare_report.txt

spare-report-used:
	$(SPARE_REPORT) --used --top $(SPARE_USED_DEF) --report $(SPARE_REPORT_DIR)/spare_report_used.txt

# Spare islands added to copies of the released tile and top, then faulty
# copies of those, on each of which the report must reach its verdict for
# its reason.
SPARE_SELFTEST := $(SPARE_REPORT_DIR)/selftest

spare-report-selftest:
	rm -rf $(SPARE_SELFTEST)
	python3 tests/cases/make_spare_cases.py add --level tile --def $(TILE_BUILD)/finish.def --lef $(SPARE_LEFS) \
	  --out $(SPARE_SELFTEST)/tile
	python3 tests/cases/make_spare_cases.py add --level top --def $(TOP_BUILD)/top_finish.def --lef $(SPARE_LEFS) \
	  --out $(SPARE_SELFTEST)/top
	python3 tests/cases/make_spare_cases.py faults --tile-def $(SPARE_SELFTEST)/tile/finish.def \
	  --top-def $(SPARE_SELFTEST)/top/top_finish.def --lef $(SPARE_LEFS) --out $(SPARE_SELFTEST)/cases
	@for folder in $(SPARE_SELFTEST)/cases/*/; do \
	  $(SPARE_REPORT) $$(cat $$folder/args) --report $$folder/spare_report.txt > $$folder/output.txt 2>&1; \
	  echo $$? > $$folder/status; \
	done
	python3 tests/cases/make_spare_cases.py judge --out $(SPARE_SELFTEST)/cases

.PHONY: spare-report spare-report-used spare-report-selftest
