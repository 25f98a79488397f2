# Footprint of the tile's and the top's abstracts against release 1.2's

TILE_BUILD ?= build/abt_tile

# We commit a digest of release 1.2's two abstracts rather than the
# abstracts. They are generated files drawn on the kit's layers, and the
# digest holds all that the check compares (outline, pins, their shapes) and
# the blockages it reports, so the check needs no release build. It is
# written by make footprint-reference from a release build, without GRADE.
FOOTPRINT_REFERENCE := checks/footprint_release_1_2.txt
FOOTPRINT_TILE_LEF = $(TILE_BUILD)/views/abt_tile.lef
FOOTPRINT_TOP_LEF = $(TOP_BUILD)/views/$(TOP_DESIGN).lef
FOOTPRINT_CHECK := python3 checks/footprint.py

# The reference holds release 1.2's abt_tile and abt_top. A derivative's top
# is a cell of its own with no reference, so at a derivative the tile alone
# is compared, which must still be release 1.2's.
FOOTPRINT_REFERENCE_LEVELS := $(shell sed -n 's/^macro\t//p' $(FOOTPRINT_REFERENCE))
FOOTPRINT_TOP_COMPARED = $(filter $(FOOTPRINT_REFERENCE_LEVELS),$(TOP_DESIGN))
FOOTPRINT_ABSTRACTS = --lef abt_tile=$(FOOTPRINT_TILE_LEF) \
  $(if $(FOOTPRINT_TOP_COMPARED),--lef $(TOP_DESIGN)=$(FOOTPRINT_TOP_LEF),--levels abt_tile)

# Reads the abstracts as built; a missing one fails the check.
footprint:
	$(top_design_known)$(FOOTPRINT_CHECK) --reference $(FOOTPRINT_REFERENCE) $(FOOTPRINT_ABSTRACTS)

footprint-reference:
	$(if $(GRADE),$(error footprint-reference: the reference is release 1.2's, so it is written without GRADE))
	$(FOOTPRINT_CHECK) --write-reference $(FOOTPRINT_REFERENCE) --lef abt_tile=$(FOOTPRINT_TILE_LEF) --lef abt_top=$(FOOTPRINT_TOP_LEF)

# The self-test writes its own reference from the built abstracts, so that
# it runs on any build. The check must then pass both abstracts as they are
# and with a blockage layer added, and fail on a tile pin moved along its
# edge or put on another layer, on a wider tile, on a moved top pin, and on
# a tile abstract without pins, with a shape it cannot read, cut short or
# missing, each for that reason. At a derivative, where the tile alone is
# compared, the check must also pass the tile without the top's abstract and
# fail on its moved pin.
FOOTPRINT_SELFTEST := build/footprint_selftest$(CHECKS_SUFFIX)
FOOTPRINT_TILE_PIN := grad[3]
FOOTPRINT_TOP_PIN := grad_data[5]
FOOTPRINT_TILE_CASES := pin_moved pin_layer size no_pins garbled truncated obs_only

# Arguments: log, tile abstract, top abstract.
footprint_selftest_run = $(FOOTPRINT_CHECK) --reference $(FOOTPRINT_SELFTEST)/reference.txt \
  --lef abt_tile=$(2) --lef $(TOP_DESIGN)=$(3) > $(1) 2>&1

# Arguments: log, tile abstract.
footprint_tile_run = $(FOOTPRINT_CHECK) --reference $(FOOTPRINT_SELFTEST)/reference.txt \
  --levels abt_tile --lef abt_tile=$(2) > $(1) 2>&1

# Arguments: log, tile abstract, top abstract, the bad input, expected failure.
footprint_expect_failure = \
	if $(call footprint_selftest_run,$(1),$(2),$(3)); then cat $(1); echo "footprint-selftest: the check passed $(4)"; exit 1; fi; \
	grep -F -- '$(5)' $(1) || { cat $(1); echo "footprint-selftest: no '$(5)' for $(4)"; exit 1; }

footprint-selftest:
	$(top_design_known)@rm -rf $(FOOTPRINT_SELFTEST)
	@mkdir -p $(FOOTPRINT_SELFTEST)
	$(FOOTPRINT_CHECK) --write-reference $(FOOTPRINT_SELFTEST)/reference.txt \
	  --lef abt_tile=$(FOOTPRINT_TILE_LEF) --lef $(TOP_DESIGN)=$(FOOTPRINT_TOP_LEF)
	python3 tests/cases/make_footprint_faults.py --lef $(FOOTPRINT_TILE_LEF) --pin '$(FOOTPRINT_TILE_PIN)' \
	  --out $(FOOTPRINT_SELFTEST)/abt_tile --cases $(FOOTPRINT_TILE_CASES)
	python3 tests/cases/make_footprint_faults.py --lef $(FOOTPRINT_TOP_LEF) --pin '$(FOOTPRINT_TOP_PIN)' \
	  --out $(FOOTPRINT_SELFTEST)/$(TOP_DESIGN) --cases pin_moved
	@$(call footprint_selftest_run,$(FOOTPRINT_SELFTEST)/good.log,$(FOOTPRINT_TILE_LEF),$(FOOTPRINT_TOP_LEF)) || \
	  { cat $(FOOTPRINT_SELFTEST)/good.log; echo "footprint-selftest: the check failed the abstracts its reference was written from"; exit 1; }
	@$(call footprint_selftest_run,$(FOOTPRINT_SELFTEST)/abt_tile/obs_only/check.log,$(FOOTPRINT_SELFTEST)/abt_tile/obs_only/abt_tile.lef,$(FOOTPRINT_TOP_LEF)) || \
	  { cat $(FOOTPRINT_SELFTEST)/abt_tile/obs_only/check.log; echo "footprint-selftest: the check failed on a blockage layer alone"; exit 1; }
	@grep -F 'INFO abt_tile: OBS differs, 1 shapes not in the reference (M7 RECT' $(FOOTPRINT_SELFTEST)/abt_tile/obs_only/check.log || \
	  { cat $(FOOTPRINT_SELFTEST)/abt_tile/obs_only/check.log; echo "footprint-selftest: the added blockage layer went unreported"; exit 1; }
	@$(call footprint_expect_failure,$(FOOTPRINT_SELFTEST)/abt_tile/pin_moved/check.log,$(FOOTPRINT_SELFTEST)/abt_tile/pin_moved/abt_tile.lef,$(FOOTPRINT_TOP_LEF),a moved tile pin,FAIL abt_tile: pin $(FOOTPRINT_TILE_PIN) has )
	@$(call footprint_expect_failure,$(FOOTPRINT_SELFTEST)/abt_tile/pin_layer/check.log,$(FOOTPRINT_SELFTEST)/abt_tile/pin_layer/abt_tile.lef,$(FOOTPRINT_TOP_LEF),a tile pin on another layer,FAIL abt_tile: pin $(FOOTPRINT_TILE_PIN) has M4 )
	@$(call footprint_expect_failure,$(FOOTPRINT_SELFTEST)/abt_tile/size/check.log,$(FOOTPRINT_SELFTEST)/abt_tile/size/abt_tile.lef,$(FOOTPRINT_TOP_LEF),a wider tile,FAIL abt_tile: SIZE is )
	@$(call footprint_expect_failure,$(FOOTPRINT_SELFTEST)/$(TOP_DESIGN)/pin_moved/check.log,$(FOOTPRINT_TILE_LEF),$(FOOTPRINT_SELFTEST)/$(TOP_DESIGN)/pin_moved/$(TOP_DESIGN).lef,a moved top pin,FAIL $(TOP_DESIGN): pin $(FOOTPRINT_TOP_PIN) has )
	@$(call footprint_expect_failure,$(FOOTPRINT_SELFTEST)/abt_tile/no_pins/check.log,$(FOOTPRINT_SELFTEST)/abt_tile/no_pins/abt_tile.lef,$(FOOTPRINT_TOP_LEF),a tile without pins,FAIL abt_tile: no pins)
	@$(call footprint_expect_failure,$(FOOTPRINT_SELFTEST)/abt_tile/garbled/check.log,$(FOOTPRINT_SELFTEST)/abt_tile/garbled/abt_tile.lef,$(FOOTPRINT_TOP_LEF),a shape it cannot read,RECT with 3 coordinates)
	@$(call footprint_expect_failure,$(FOOTPRINT_SELFTEST)/abt_tile/truncated/check.log,$(FOOTPRINT_SELFTEST)/abt_tile/truncated/abt_tile.lef,$(FOOTPRINT_TOP_LEF),an abstract cut short,abt_tile.lef: ends inside)
	@$(call footprint_expect_failure,$(FOOTPRINT_SELFTEST)/missing.log,$(FOOTPRINT_SELFTEST)/abt_tile/missing/abt_tile.lef,$(FOOTPRINT_TOP_LEF),a missing abstract,No such file)
ifeq ($(FOOTPRINT_TOP_COMPARED),)
	@$(call footprint_tile_run,$(FOOTPRINT_SELFTEST)/tile_alone.log,$(FOOTPRINT_TILE_LEF)) || \
	  { cat $(FOOTPRINT_SELFTEST)/tile_alone.log; echo "footprint-selftest: the check failed the tile alone"; exit 1; }
	@if $(call footprint_tile_run,$(FOOTPRINT_SELFTEST)/tile_alone_pin_moved.log,$(FOOTPRINT_SELFTEST)/abt_tile/pin_moved/abt_tile.lef); then \
	  cat $(FOOTPRINT_SELFTEST)/tile_alone_pin_moved.log; echo "footprint-selftest: the check passed a moved tile pin with the tile alone compared"; exit 1; fi
	@grep -F 'FAIL abt_tile: pin $(FOOTPRINT_TILE_PIN) has ' $(FOOTPRINT_SELFTEST)/tile_alone_pin_moved.log || \
	  { cat $(FOOTPRINT_SELFTEST)/tile_alone_pin_moved.log; echo "footprint-selftest: no 'FAIL abt_tile: pin $(FOOTPRINT_TILE_PIN) has ' with the tile alone compared"; exit 1; }
endif
	@echo "footprint-selftest: the check failed on each bad input, for its reason"

.PHONY: footprint footprint-reference footprint-selftest
