# abt_top12: the 12-tile derivative of release 1.2
#
# Release 1.2's function with twelve tiles. The frozen sources stay as they
# are, so that the 16-tile builds do not change: the derivative's RTL is a
# patch applied to a copy after the keep_all patches, and its layout runs
# the tops' stages (flow/top.mk) with LEVEL=abt_top12.

TOP12_OUT := build/abt_top12
TOP12_DIR := derivatives/abt_top12
TOP12_PATCHES := $(ECO_PATCHES) $(TOP12_DIR)/rtl.patch
TOP12_RTL := $(abt_top12_RTL)
TOP12_DESIGN := $(TOP12_OUT)/design.json
TOP12_BENCH_DEFINES := ABT_TILES=12 ABT_TOP=abt_top12
# Cycles of one 128 x 1,024 score tile at 24 lanes, 43 beats a row
TOP12_TILE_CYCLES := 5504

# Sources
$(TOP12_DESIGN) $(TOP12_RTL) &: $(TOP12_PATCHES) $(wildcard rtl/*.sv tb/*.sv) design.json $(TOP12_DIR)/design.py
	rm -rf $(TOP12_SRC)
	mkdir -p $(TOP12_SRC)
	cp -r rtl tb design.json $(TOP12_SRC)/
	for patch in $(TOP12_PATCHES); do patch -s -p1 -d $(TOP12_SRC) < $$patch || exit 1; done
	python3 $(TOP12_DIR)/design.py --design $(TOP12_SRC)/design.json --source $(TOP12_SRC) --top abt_top12 \
	  $(addprefix --bench-define ,$(TOP12_BENCH_DEFINES)) --claimed $(TOP12_TILE_CYCLES) --out $(TOP12_DESIGN)

top12-sources: $(TOP12_DESIGN)

# Checks
# The project's checks at the derivative's top with release 1.2's tile, and
# its own: its routed and placed netlists proved equal to its RTL, and its
# tile's hand-off files equal to release 1.2's. make checks adds these where
# TOP_BUILD is the derivative's, and make top12-checks runs them all with
# the self-tests.
TOP12_CHECKS := top12-equiv-routed top12-equiv-placed top12-tile-unchanged
TOP12_CHECK_SELFTESTS := top12-equiv-selftest top12-tile-unchanged-selftest
TOP12_CHECKS_OUT := build/checks_top12

# The checks read both builds as they are. OUT points into the checks' own
# folder, so that no layout stage has a rule for a file of either build and
# no check can start one. make signoff builds them first. The hand-off
# folder is the derivative's own.
TOP12_CHECK_SETTINGS = TOP_BUILD=$(TOP12_OUT) TOP_RTL="$(TOP12_RTL)" TOP_SIGNOFF_NAME=abt_top12 TILE_BUILD=build/abt_tile \
  CHECKS_SUFFIX=_top12 OUT=$(TOP12_CHECKS_OUT)/no_stages HANDOFF_DIR=$(TOP12_HANDOFF)

top12-checks:
	@$(MAKE) --no-print-directory $(TOP12_CHECK_SETTINGS) CHECKS_LABEL=top12-checks checks

# Equivalence, with the ECO's settings: the routed and the placed netlist
# against the patched RTL
TOP12_EQUIV_INPUT_routed := top_finish.odb
TOP12_EQUIV_INPUT_placed := top_place_detail.odb
top12-equiv-routed top12-equiv-placed: top12-equiv-%:
	$(MAKE) --no-print-directory LEVEL=abt_top12 equiv EQUIV_INPUT=$(TOP12_OUT)/$(TOP12_EQUIV_INPUT_$*) EQUIV_RTL="$(TOP12_RTL)" \
	  EQUIV_DIR=$(TOP12_OUT)/equiv_$* $(ECO_EQUIV)

# The proof must fail where the designs differ: the routed netlist against
# a copy of the RTL whose keep bits reach the tiles without keep_all.
TOP12_FAULT_RTL := $(TOP12_OUT)/equiv_fault
top12-equiv-selftest:
	@rm -rf $(TOP12_FAULT_RTL)
	@mkdir -p $(TOP12_FAULT_RTL)/rtl
	@cp $(TOP12_RTL) $(TOP12_FAULT_RTL)/rtl/
	@patch -s -p1 -d $(TOP12_FAULT_RTL) < tests/cases/top12_keep_all_ignored.patch
	$(MAKE) --no-print-directory LEVEL=abt_top12 equiv EQUIV_INPUT=$(TOP12_OUT)/top_finish.odb \
	  EQUIV_RTL="$(addprefix $(TOP12_FAULT_RTL)/rtl/,$(notdir $(TOP12_RTL)))" EQUIV_DIR=$(TOP12_OUT)/equiv_selftest \
	  EQUIV_EXPECT=different $(ECO_EQUIV)
	@echo "top12-equiv-selftest: the proof failed on the RTL without keep_all at the tiles, as it must"

# The tile is release 1.2's, so its hand-off files must equal that
# release's: the same names, and the same sums, computed afresh on both
# sides. Arguments: the tile's folder, the check's folder.
TOP12_HANDOFF = $(HANDOFF)/abt_top12
RELEASE_TILE_HANDOFF = $(HANDOFF)/release_1.2/abt_tile
top12_tile_sums = (cd $(1) && find . -type f | sort | xargs -r sha256sum) > $(2)
define top12_tile_compare
	@test -d $(RELEASE_TILE_HANDOFF) || { echo "$@: no $(RELEASE_TILE_HANDOFF): run make handoff"; exit 1; }
	@test -d $(1) || { echo "$@: no $(1): run make handoff"; exit 1; }
	@rm -rf $(2)
	@mkdir -p $(2)
	@$(call top12_tile_sums,$(RELEASE_TILE_HANDOFF),$(2)/release_1.2.sums)
	@$(call top12_tile_sums,$(1),$(2)/abt_top12.sums)
	@test -s $(2)/release_1.2.sums || { echo "$@: $(RELEASE_TILE_HANDOFF) holds no files"; exit 1; }
	@diff $(2)/release_1.2.sums $(2)/abt_top12.sums > $(2)/differences.txt || \
	  { cat $(2)/differences.txt; echo "$@: the tile's hand-off files in $(1) differ from release 1.2's"; exit 1; }
endef

top12-tile-unchanged:
	$(call top12_tile_compare,$(TOP12_HANDOFF)/abt_tile,$(TOP12_CHECKS_OUT)/tile_unchanged)
	@echo "top12-tile-unchanged: $$(wc -l < $(TOP12_CHECKS_OUT)/tile_unchanged/abt_top12.sums) tile files equal release 1.2's"

# The comparison must fail on a copy of the tile's files with one line added
# to its abstract, and on one without its parasitics, naming the file.
TOP12_TILE_SELFTEST := $(TOP12_CHECKS_OUT)/tile_unchanged_selftest
top12-tile-unchanged-selftest:
	@rm -rf $(TOP12_TILE_SELFTEST)
	@mkdir -p $(TOP12_TILE_SELFTEST)
	@cp -r $(TOP12_HANDOFF)/abt_tile $(TOP12_TILE_SELFTEST)/changed
	@echo "# one line more" >> $(TOP12_TILE_SELFTEST)/changed/abt_tile.lef
	@cp -r $(TOP12_HANDOFF)/abt_tile $(TOP12_TILE_SELFTEST)/missing
	@rm $(TOP12_TILE_SELFTEST)/missing/abt_tile.spef
	@for case in changed missing; do \
	  file=$$([ $$case = changed ] && echo abt_tile.lef || echo abt_tile.spef); \
	  if $(MAKE) --no-print-directory top12-tile-compare TOP12_TILE_CASE=$$case > $(TOP12_TILE_SELFTEST)/$$case.log 2>&1; then \
	    cat $(TOP12_TILE_SELFTEST)/$$case.log; echo "top12-tile-unchanged-selftest: the check passed the $$case file"; exit 1; fi; \
	  grep -q "differ from release 1.2's" $(TOP12_TILE_SELFTEST)/$$case.log && grep -q "$$file" $(TOP12_TILE_SELFTEST)/$$case.log || \
	    { cat $(TOP12_TILE_SELFTEST)/$$case.log; echo "top12-tile-unchanged-selftest: no difference in $$file reported"; exit 1; }; \
	  grep "$$file" $(TOP12_TILE_SELFTEST)/$$case.log; \
	done
	@echo "top12-tile-unchanged-selftest: the check failed on a changed and on a missing tile file, as it must"

# One case of the self-test
top12-tile-compare:
	$(call top12_tile_compare,$(TOP12_TILE_SELFTEST)/$(TOP12_TILE_CASE),$(TOP12_TILE_SELFTEST)/$(TOP12_TILE_CASE)_sums)

# Bump plan
# The derivative's copy for its sign-off, written and checked as the 16-tile
# top's, which the cell name in the DEF tells apart
top12-bump-sources top12-check-bump-sources: top12-%:
	$(MAKE) --no-print-directory $(TOP12_CHECK_SETTINGS) $*

# Hand-off
# The derivative's folder holds its top's files beside release 1.2's tile
# files, which must equal that release's. The copies are made in a make that
# reads both builds as they are.
TOP12_BUILT := $(TOP12_OUT)/top_final.gds $(TOP12_OUT)/views/abt_top12.lef \
  $(foreach corner,ss ff tt,$(TOP12_OUT)/views/abt_top12_$(corner).lib) $(TOP12_OUT)/reports/leakage.txt

handoff-top12:
	$(MAKE) LEVEL=abt_tile gds views
	$(MAKE) LEVEL=abt_top12 $(TOP12_BUILT)
	$(MAKE) --no-print-directory $(TOP12_CHECK_SETTINGS) handoff-top12-files

handoff-top12-files:
	$(if $(filter $(TOP12_OUT),$(TOP_BUILD)),,$(error $@ is made by handoff-top12, with TOP_BUILD=$(TOP12_OUT)))
	$(MAKE) --no-print-directory vt-shares sdc-views-files
	@rm -rf $(TOP12_HANDOFF)
	@mkdir -p $(TOP12_HANDOFF)/abt_tile $(TOP12_HANDOFF)/abt_top12
	cp $(TILE_BUILD)/abt_tile.gds $(TILE_BUILD)/views/abt_tile.lef $(TILE_BUILD)/views/abt_tile_*.lib $(TOP12_HANDOFF)/abt_tile/
	cp $(TILE_BUILD)/finish.v $(TOP12_HANDOFF)/abt_tile/abt_tile.v
	cp $(TILE_BUILD)/finish.spef $(TOP12_HANDOFF)/abt_tile/abt_tile.spef
	cp $(SDC_VIEWS_OUT)/abt_tile_func.sdc $(SDC_VIEWS_OUT)/abt_tile_shift.sdc $(TOP12_HANDOFF)/abt_tile/
	cp $(TOP12_OUT)/top_final.gds $(TOP12_HANDOFF)/abt_top12/abt_top12.gds
	cp $(TOP12_OUT)/views/abt_top12.lef $(TOP12_OUT)/views/abt_top12_*.lib $(TOP12_HANDOFF)/abt_top12/
	cp $(TOP12_OUT)/top_finish.v $(TOP12_HANDOFF)/abt_top12/abt_top12.v
	cp $(TOP12_OUT)/top_finish.spef $(TOP12_HANDOFF)/abt_top12/abt_top12.spef
	cp $(SDC_VIEWS_OUT)/abt_top12_func.sdc $(SDC_VIEWS_OUT)/abt_top12_shift.sdc $(TOP12_HANDOFF)/abt_top12/
	cp $(VT_REPORT) $(TOP12_HANDOFF)/vt_report.txt
	cd $(TOP12_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(TOP12_HANDOFF)/SHA256SUMS) files in $(TOP12_HANDOFF)"
	$(MAKE) --no-print-directory top12-tile-unchanged

.PHONY: top12-sources top12-checks top12-equiv-routed top12-equiv-placed top12-equiv-selftest top12-tile-unchanged \
  top12-tile-unchanged-selftest top12-tile-compare top12-bump-sources top12-check-bump-sources handoff-top12 handoff-top12-files
