# Vt shares of the tile and the block, and the Vt report for hand-off

VT_REPORT := build/checks/vt_report.txt
VT_ARGS := --tile build/abt_tile/finish.def --top build/abt_top/top_finish.def \
  $(foreach memory,$(MEMORIES),--memory $(memory))

# Reads the routed DEFs as built; a missing one fails the check.
vt-shares:
	@mkdir -p $(dir $(VT_REPORT))
	python3 checks/vt_shares.py $(VT_ARGS) --report $(VT_REPORT)

# The tile case is half SLVT once taps and fill are left out, so the check
# must fail on both limits, for the tile and for a block of two placements.
vt-shares-selftest:
	@mkdir -p build/checks
	@if python3 checks/vt_shares.py --tile tests/cases/vt_slvt_heavy.def --top tests/cases/vt_top_case.def \
	    $(foreach memory,$(MEMORIES),--memory $(memory)) > build/checks/vt_selftest.log 2>&1; then \
	  cat build/checks/vt_selftest.log; echo "vt-shares-selftest: the check passed a tile that is half SLVT"; exit 1; fi
	@grep -q "abt_tile: SLVT 50.0% is above 25%" build/checks/vt_selftest.log
	@grep -q "abt_tile: RVT 25.0% is below 35%" build/checks/vt_selftest.log
	@grep -q "block: SLVT 40.0% is above 25%" build/checks/vt_selftest.log
	@echo "vt-shares-selftest: the check failed on the SLVT-heavy tile, as it must"

.PHONY: vt-shares vt-shares-selftest
