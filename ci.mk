# Checks of every landing: make ci, or one step as make ci-STEP

include tools/equiv.mk

CI_OUT := build/ci
comma := ,
# Steps that read only the RTL, and the layout steps. .ci/run runs the two
# lists side by side; make ci runs them one after the other.
CI_RTL_STEPS := function-top function-top12 function-metal-eco function-tile checks-rtl
CI_LAYOUT_STEPS := flow-tile equiv-tile flow-top early-tile early-top floorplan-tile floorplan-top \
  flow-tile-1200 early-tile-1200 flow-top-1200 floorplan-1200 flow-top12 early-top12 floorplan-top12 equiv-top12 \
  flow-tile-spares early-tile-spares flow-top-spares early-top-spares floorplan-spares
CI_STEPS := $(CI_RTL_STEPS) $(CI_LAYOUT_STEPS)

# A sign-off run passes here when it exits 0, its last line is SIGNOFF PASS
# or SIGNOFF PARTIAL and no check failed. The log stays beside the run's
# folder, which signoff empties first.
# Arguments: configuration, output folder, further options.
define signoff_step
	@mkdir -p $(CI_OUT)
	@echo "signoff run $(1) $(3) --out $(2)"
	@signoff run $(1) -j $(THREADS) --out $(2) $(3) > $(2).log 2>&1; status=$$?; \
	  cat $(2).log; \
	  verdict=$$(tail -n 1 $(2).log); \
	  if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -qE '^SIGNOFF (PASS|PARTIAL)\b' || grep -qE '^FAIL\b' $(2).log; then \
	    echo "ci: $(1) gave '$$verdict' with exit $$status"; exit 1; \
	  fi
endef

ci:
	@for step in $(CI_STEPS); do $(MAKE) --no-print-directory ci-$$step || exit 1; done

# Function: lock, design, bench, coverage and mutants
CI_FUNCTION := lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants
ci-function-tile:
	$(call signoff_step,signoff/abt_tile.toml,$(CI_OUT)/tile_function,--only $(CI_FUNCTION))

# The top's function is release 1.2's: the frozen sources with the ECO's
# patches, as make eco-sources copies them.
ci-function-top:
	$(MAKE) --no-print-directory eco-sources
	$(call signoff_step,signoff/abt_top_eco.toml,$(CI_OUT)/top_function,--only $(CI_FUNCTION))

# The project's checks that need no layout: the reset check at RTL, and the
# self-tests of the reset and Vt checks
ci-checks-rtl:
	$(MAKE) --no-print-directory reset-x-rtl reset-x-selftest vt-shares-selftest

# Tile flow through scan stitching and detailed placement
ci-flow-tile:
	$(MAKE) --no-print-directory LEVEL=abt_tile place

# Equivalence of the placed tile with its RTL
ci-equiv-tile:
	$(MAKE) --no-print-directory LEVEL=abt_tile equiv EQUIV_DIR=$(CI_OUT)/equiv

# Top flow through placement, on the routed tile's views
ci-flow-top:
	$(MAKE) --no-print-directory LEVEL=abt_tile views
	$(MAKE) --no-print-directory LEVEL=abt_top top-place

# Constraints and taps before routing
ci-early-tile: ci-flow-tile
	$(call signoff_step,signoff/abt_tile.toml,$(CI_OUT)/tile_early,--early build/abt_tile/place_detail.def)

ci-early-top: ci-flow-top
	$(call signoff_step,signoff/abt_top.toml,$(CI_OUT)/top_early,--early build/abt_top/top_place_detail.def)

# Floorplan and scan targets of the placed levels
ci-floorplan-tile: ci-flow-tile
	$(MAKE) --no-print-directory LEVEL=abt_tile check-floorplan

ci-floorplan-top: ci-flow-top
	$(MAKE) --no-print-directory LEVEL=abt_top top-check
	$(MAKE) --no-print-directory floorplan-selftest

# The 1.2 GHz grade: its tile through placement and the early check, and
# the floorplan checks of both placed levels, the top on the grade's routed
# tile views
ci-flow-tile-1200:
	$(MAKE) --no-print-directory GRADE=1200 LEVEL=abt_tile place

ci-early-tile-1200: ci-flow-tile-1200
	$(MAKE) --no-print-directory GRADE=1200 LEVEL=abt_tile grade-design
	$(call signoff_step,signoff/abt_tile_1200.toml,$(CI_OUT)/tile_1200_early,--early build/abt_tile_1200/place_detail.def)

ci-flow-top-1200:
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory GRADE=1200 LEVEL=abt_tile views
	$(MAKE) --no-print-directory GRADE=1200 LEVEL=abt_top top-place

ci-floorplan-1200: ci-flow-tile-1200 ci-flow-top-1200
	$(MAKE) --no-print-directory GRADE=1200 LEVEL=abt_tile check-floorplan
	$(MAKE) --no-print-directory GRADE=1200 LEVEL=abt_top top-check

# The 12-tile derivative: its function at 24 lanes, its top through
# placement on release 1.2's tile views, the early check, the floorplan
# check, and the equivalence of its placed netlist with its patched RTL
ci-function-top12:
	$(MAKE) --no-print-directory top12-sources
	$(call signoff_step,signoff/abt_top12.toml,$(CI_OUT)/top12_function,--only $(CI_FUNCTION))

ci-flow-top12:
	$(MAKE) --no-print-directory LEVEL=abt_tile views
	$(MAKE) --no-print-directory LEVEL=abt_top12 top-place

ci-early-top12: ci-flow-top12
	$(call signoff_step,signoff/abt_top12.toml,$(CI_OUT)/top12_early,--early build/abt_top12/top_place_detail.def)

ci-floorplan-top12: ci-flow-top12
	$(MAKE) --no-print-directory LEVEL=abt_top12 top-check

ci-equiv-top12: ci-flow-top12
	$(MAKE) --no-print-directory LEVEL=abt_top12 equiv EQUIV_INPUT=build/abt_top12/top_place_detail.odb \
	  EQUIV_DIR=$(CI_OUT)/equiv_top12 $(ECO_EQUIV)

# Release 1.5: the function of the metal fix's patched sources, and the
# spare cell build's tile and top through placement, with their early and
# floorplan checks, the top on the spare tile's routed views
ci-function-metal-eco:
	$(MAKE) --no-print-directory status-sources
	$(call signoff_step,signoff/abt_top_metal_eco.toml,$(CI_OUT)/metal_eco_function,--only $(CI_FUNCTION))

ci-flow-tile-spares:
	$(MAKE) --no-print-directory GRADE=spares LEVEL=abt_tile place

ci-early-tile-spares: ci-flow-tile-spares
	$(call signoff_step,signoff/abt_tile_spares.toml,$(CI_OUT)/tile_spares_early,--early build/abt_tile_spares/place_detail.def)

ci-flow-top-spares:
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory GRADE=spares LEVEL=abt_tile views
	$(MAKE) --no-print-directory GRADE=spares LEVEL=abt_top top-place

ci-early-top-spares: ci-flow-top-spares
	$(call signoff_step,signoff/abt_top_spares.toml,$(CI_OUT)/top_spares_early,--early build/abt_top_spares/top_place_detail.def)

ci-floorplan-spares: ci-flow-tile-spares ci-flow-top-spares
	$(MAKE) --no-print-directory GRADE=spares LEVEL=abt_tile check-floorplan
	$(MAKE) --no-print-directory GRADE=spares LEVEL=abt_top top-check

ci-steps:
	@echo $(CI_STEPS)

ci-rtl-steps:
	@echo $(CI_RTL_STEPS)

ci-layout-steps:
	@echo $(CI_LAYOUT_STEPS)

.PHONY: ci ci-steps ci-rtl-steps ci-layout-steps $(addprefix ci-,$(CI_STEPS))
