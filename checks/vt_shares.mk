# Vt shares of the tile and the block, and the Vt report for hand-off

TILE_BUILD ?= build/abt_tile

VT_CHECKS := build/checks$(CHECKS_SUFFIX)
VT_REPORT := $(VT_CHECKS)/vt_report.txt
VT_ARGS := --tile $(TILE_BUILD)/finish.def --top $(TOP_BUILD)/top_finish.def \
  $(foreach memory,$(MEMORIES),--memory $(memory))

# Reads the routed DEFs as built; a missing one fails the check. The report
# also gives each level's leakage before and after recovery. The top's
# leakage is made at the level of the cell that its DEF names. The top flow
# has rules for its own folder alone, so the leakage of a top built
# elsewhere (an ECO) must come with that build, and the frozen top's stages
# are not run for it.
vt-shares:
	@mkdir -p $(dir $(VT_REPORT))
	$(MAKE) --no-print-directory LEVEL=abt_tile $(TILE_BUILD)/reports/leakage.txt
	$(top_design_known)$(MAKE) --no-print-directory LEVEL=$(TOP_DESIGN) $(TOP_BUILD)/reports/leakage.txt
	python3 checks/vt_shares.py $(VT_ARGS) --tile-leakage $(TILE_BUILD)/reports \
	  --top-leakage $(TOP_BUILD)/reports --report $(VT_REPORT)

# The first tile case is half SLVT once taps and fill are left out, so the
# check must fail on both limits, for the tile and for a block of two
# placements. One of the top's leakage reports holds a line that the check
# cannot read. The second tile case is 30% SLVT and 40% RVT, so the check
# must fail on the SLVT limit alone, and one of its leakage reports counts
# cells of no flavour, which the check must refuse.
VT_SELFTEST := $(VT_CHECKS)/vt_selftest
VT_SELFTEST_CASE = python3 checks/vt_shares.py --top tests/cases/vt_top_case.def \
  $(foreach memory,$(MEMORIES),--memory $(memory)) --top-leakage tests/cases/vt_leakage/top

vt-shares-selftest:
	@rm -rf $(VT_SELFTEST)
	@mkdir -p $(VT_SELFTEST)
	@if $(VT_SELFTEST_CASE) --tile tests/cases/vt_slvt_heavy.def --tile-leakage tests/cases/vt_leakage/tile \
	    > $(VT_SELFTEST)/heavy.log 2>&1; then \
	  cat $(VT_SELFTEST)/heavy.log; echo "vt-shares-selftest: the check passed a tile that is half SLVT"; exit 1; fi
	@grep -q "abt_tile: SLVT 50.0% is above 25%" $(VT_SELFTEST)/heavy.log
	@grep -q "abt_tile: RVT 25.0% is below 35%" $(VT_SELFTEST)/heavy.log
	@grep -q "block: SLVT 40.0% is above 25%" $(VT_SELFTEST)/heavy.log
	@grep -q "leakage: tests/cases/vt_leakage/top/leakage_after_ff.txt: cannot read line" $(VT_SELFTEST)/heavy.log
	@cp -r tests/cases/vt_leakage/tile $(VT_SELFTEST)/other_class
	@sed -i 's/^LVT  /other/' $(VT_SELFTEST)/other_class/leakage_before_ss.txt
	@if $(VT_SELFTEST_CASE) --tile tests/cases/vt_slvt_over.def --tile-leakage $(VT_SELFTEST)/other_class \
	    > $(VT_SELFTEST)/over.log 2>&1; then \
	  cat $(VT_SELFTEST)/over.log; echo "vt-shares-selftest: the check passed a tile that is 30% SLVT"; exit 1; fi
	@grep -q "abt_tile: SLVT 30.0% is above 25%" $(VT_SELFTEST)/over.log
	@grep -q "block: SLVT 27.3% is above 25%" $(VT_SELFTEST)/over.log
	@if grep -q "RVT .* is below" $(VT_SELFTEST)/over.log; then \
	  cat $(VT_SELFTEST)/over.log; echo "vt-shares-selftest: the check failed a tile that is 40% RVT"; exit 1; fi
	@grep -q "leakage_before_ss.txt: 7624 cells of no known flavour" $(VT_SELFTEST)/over.log
	@echo "vt-shares-selftest: the check failed on both SLVT-heavy tiles, the unreadable leakage line and the cells of no flavour, as it must"

.PHONY: vt-shares vt-shares-selftest
