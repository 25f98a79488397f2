# Self-test of the floorplan checks, on placed DEFs with one fault each

TILE_BUILD ?= build/abt_tile

FLOORPLAN_SELFTEST := build/floorplan_selftest$(CHECKS_SUFFIX)
FLOORPLAN_CELL_LEFS = $(TECH_LEF) $(CELL_LEFS)
FLOORPLAN_TOP_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(TILE_BUILD)/views/abt_tile.lef

# Arguments: checker command, faulty DEF, expected miss
floorplan_expect_failure = \
	if $(1) --def $(2) > $(2).log 2>&1; then cat $(2).log; echo "floorplan-selftest: $(2) passed"; exit 1; fi; \
	grep -qF -- '$(3)' $(2).log || { cat $(2).log; echo "floorplan-selftest: no '$(3)' for $(2)"; exit 1; }

# The ECO's top was placed as release 1.1's frozen top, so its placed DEF is
# that build's. The top's check takes the plan of the cell that the DEF
# names.
FLOORPLAN_TOP_PLACED = $(if $(filter $(ECO_OUT),$(TOP_BUILD)),build/abt_top,$(if $(filter $(STATUS_OUT),$(TOP_BUILD)),$(STATUS_BASE),$(TOP_BUILD)))/top_place_detail.def
FLOORPLAN_TOP_PLAN = $(TOP_PLAN_$(call def_design,$(FLOORPLAN_TOP_PLACED)))

# Reads the placed DEFs as built; a missing one fails the self-test.
floorplan-selftest:
	@rm -rf $(FLOORPLAN_SELFTEST)
	python3 tests/cases/make_floorplan_faults.py --tile $(TILE_BUILD)/place_detail.def \
	  --top $(FLOORPLAN_TOP_PLACED) --out $(FLOORPLAN_SELFTEST)
	@$(call floorplan_expect_failure,python3 flow/check_floorplan.py --level abt_tile --lef $(FLOORPLAN_CELL_LEFS),$(FLOORPLAN_SELFTEST)/tile_pin_north.def,pin grad[3] is on the north edge)
	@$(call floorplan_expect_failure,python3 flow/check_top_floorplan.py --lef $(FLOORPLAN_TOP_LEFS) $(CELL_LEFS) $(FLOORPLAN_TOP_PLAN),$(FLOORPLAN_SELFTEST)/top_sram_turned.def,u_mask_store.u_bank_0.u_macro)
	@echo "floorplan-selftest: both floorplan checks failed on their faulty DEFs, as they must"

.PHONY: floorplan-selftest
