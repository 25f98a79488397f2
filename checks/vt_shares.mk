# Vt shares of the tile and the block, and the Vt report for hand-off

VT_REPORT := build/checks/vt_report.txt
VT_ARGS := --tile build/abt_tile/finish.def --top $(TOP_BUILD)/top_finish.def \
  $(foreach memory,$(MEMORIES),--memory $(memory))

# Reads the routed DEFs as built; a missing one fails the check. The report
# also gives each level's leakage before and after recovery. The top flow
# has rules for its own folder alone, so the leakage of a top built
# elsewhere (an ECO) must come with that build, and the frozen top's stages
# are not run for it.
vt-shares:
	@mkdir -p $(dir $(VT_REPORT))
	$(MAKE) --no-print-directory LEVEL=abt_tile build/abt_tile/reports/leakage.txt
	$(MAKE) --no-print-directory LEVEL=abt_top $(TOP_BUILD)/reports/leakage.txt
	python3 checks/vt_shares.py $(VT_ARGS) --tile-leakage build/abt_tile/reports \
	  --top-leakage $(TOP_BUILD)/reports --report $(VT_REPORT)

# The tile case is half SLVT once taps and fill are left out, so the check
# must fail on both limits, for the tile and for a block of two placements.
# One of the top's leakage reports holds a line that the check cannot read.
vt-shares-selftest:
	@mkdir -p build/checks
	@if python3 checks/vt_shares.py --tile tests/cases/vt_slvt_heavy.def --top tests/cases/vt_top_case.def \
	    $(foreach memory,$(MEMORIES),--memory $(memory)) \
	    --tile-leakage tests/cases/vt_leakage/tile --top-leakage tests/cases/vt_leakage/top \
	    > build/checks/vt_selftest.log 2>&1; then \
	  cat build/checks/vt_selftest.log; echo "vt-shares-selftest: the check passed a tile that is half SLVT"; exit 1; fi
	@grep -q "abt_tile: SLVT 50.0% is above 25%" build/checks/vt_selftest.log
	@grep -q "abt_tile: RVT 25.0% is below 35%" build/checks/vt_selftest.log
	@grep -q "block: SLVT 40.0% is above 25%" build/checks/vt_selftest.log
	@grep -q "leakage: tests/cases/vt_leakage/top/leakage_after_ff.txt: cannot read line" build/checks/vt_selftest.log
	@echo "vt-shares-selftest: the check failed on the SLVT-heavy tile and the unreadable leakage line, as it must"

.PHONY: vt-shares vt-shares-selftest
