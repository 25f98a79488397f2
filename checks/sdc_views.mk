# Standalone constraint views of both levels, read back against sign-off

TILE_BUILD ?= build/abt_tile
TILE_SIGNOFF_NAME ?= abt_tile

SDC_VIEWS_OUT := build/sdc_views$(CHECKS_SUFFIX)
# The top's level is the cell that its DEF names.
SDC_VIEWS_LEVELS := abt_tile $(TOP_DESIGN)
SDC_VIEWS_MODES := func shift
SDC_VIEWS_SIGNOFF := build/signoff
SDC_VIEWS_DB_abt_tile := $(TILE_BUILD)/finish.odb
SDC_VIEWS_DB_$(TOP_DESIGN) := $(TOP_BUILD)/top_finish.odb
SDC_VIEWS_RUN_abt_tile := $(TILE_SIGNOFF_NAME)
SDC_VIEWS_RUN_$(TOP_DESIGN) := $(TOP_SIGNOFF_NAME)

# Arguments: level, corner (SS or FF).
sdc_views_libs = $(if $(filter SS,$(2)),$(SLOW_LIBS),$(FAST_LIBS))
sdc_views_macros = $($(1)_MACRO_LIBS) $(if $(filter-out abt_tile,$(1)),$(TILE_BUILD)/views/abt_tile_$(if $(filter SS,$(2)),ss,ff).lib)

# Each view is written with the slow and the fast corner, which together
# pick the reference register. The runs take seconds and always run again.
# Arguments: level, mode.
define sdc_views_write
$(SDC_VIEWS_OUT)/$(1)_$(2).sdc: flow/write_sdc.tcl $($(1)_SDC) $(SDC_VIEWS_DB_$(1)) FORCE
	@mkdir -p $$(@D)
	SIGNOFF_MODE=$(2) DESIGN=$(1) LIB_FILES="$(SLOW_LIBS)" MACRO_LIBS="$(call sdc_views_macros,$(1),SS)" \
	  FAST_LIB_FILES="$(FAST_LIBS)" FAST_MACRO_LIBS="$(call sdc_views_macros,$(1),FF)" \
	  SDC_FILES="$($(1)_SDC)" INPUT=$(SDC_VIEWS_DB_$(1)) OUTPUT=$$@ \
	  $(PNR) $(PNR_LOG) $$(basename $$@).log flow/write_sdc.tcl > /dev/null 2>&1 || { tail -30 $$(basename $$@).log; exit 1; }
endef

# One corner a session, on the routed netlist and the sign-off run's own
# extraction of that corner, so that the constraints are all that differs
# from sign-off. The sign-off extracts from the DEF that the finish stage
# wrote with this netlist, and the judge holds the two together.
# Arguments: report, level, mode, corner, constraints, sign-off run folder.
define sdc_views_readback
$(1): flow/sdc_readback.tcl $(5) FORCE
	@mkdir -p $$(@D)
	@test -f $(6)/parasitics/$(4).spef || \
	  { echo "sdc-views: $(6)/parasitics/$(4).spef missing, so $(2) cannot be read back at $(4) on the sign-off's extraction"; exit 1; }
	SIGNOFF_MODE=$(3) CORNER=$(4) DESIGN=$(2) LIB_FILES="$(call sdc_views_libs,$(2),$(4))" \
	  MACRO_LIBS="$(call sdc_views_macros,$(2),$(4))" NETLIST=$(basename $(SDC_VIEWS_DB_$(2))).v \
	  SPEF=$(6)/parasitics/$(4).spef SDC_FILES="$(5)" REPORT=$$@ \
	  $(PNR) $(PNR_LOG) $$(basename $$@).log flow/sdc_readback.tcl > /dev/null 2>&1 || { tail -30 $$(basename $$@).log; exit 1; }
endef

SDC_VIEWS := $(foreach level,$(SDC_VIEWS_LEVELS),$(foreach mode,$(SDC_VIEWS_MODES),$(SDC_VIEWS_OUT)/$(level)_$(mode).sdc))
SDC_VIEWS_REPORTS :=
$(foreach level,$(SDC_VIEWS_LEVELS),$(foreach mode,$(SDC_VIEWS_MODES),\
  $(eval $(call sdc_views_write,$(level),$(mode)))\
  $(foreach corner,SS FF,\
    $(eval SDC_VIEWS_REPORTS += $(SDC_VIEWS_OUT)/$(level)_$(mode)_$(corner).txt)\
    $(eval $(call sdc_views_readback,$(SDC_VIEWS_OUT)/$(level)_$(mode)_$(corner).txt,$(level),$(mode),$(corner),$(SDC_VIEWS_OUT)/$(level)_$(mode).sdc,$(SDC_VIEWS_SIGNOFF)/$(SDC_VIEWS_RUN_$(level)))))))

SDC_VIEWS_JUDGE = python3 checks/sdc_views.py

# The written views alone, for the hand-off. The top's level comes from its
# DEF, so they are named by a make started after the top's build.
sdc-views-files: $(SDC_VIEWS)
	$(top_design_known)

sdc-views: $(SDC_VIEWS_REPORTS)
	$(top_design_known)$(SDC_VIEWS_JUDGE) --levels $(SDC_VIEWS_LEVELS) --runs $(foreach level,$(SDC_VIEWS_LEVELS),$(SDC_VIEWS_RUN_$(level))) \
	  --modes $(SDC_VIEWS_MODES) --reports $(SDC_VIEWS_OUT) --sdc $(SDC_VIEWS_OUT) --signoff $(SDC_VIEWS_SIGNOFF) \
	  --summary $(SDC_VIEWS_OUT)/summary.txt

# The check must fail on the tile's functional view with its reference pin
# dropped and with 100 ps more outside every output, on a sign-off report
# that lacks a figure, on a read-back report that lacks its hold slack or
# that was timed on the flow's extraction, on an extraction one net short
# and on a sign-off run without its extraction, each for that reason.
SDC_VIEWS_SELFTEST := $(SDC_VIEWS_OUT)/selftest
SDC_VIEWS_FAULTS := no_reference output_budget
SDC_VIEWS_OTHER_LAYOUT := $(SDC_VIEWS_SELFTEST)/other_layout

$(foreach fault,$(SDC_VIEWS_FAULTS) other_layout,$(SDC_VIEWS_SELFTEST)/$(fault)/abt_tile_func.sdc) \
  $(SDC_VIEWS_SELFTEST)/no_figure/$(TILE_SIGNOFF_NAME)/report.json &: $(SDC_VIEWS_OUT)/abt_tile_func.sdc tests/cases/make_sdc_faults.py
	python3 tests/cases/make_sdc_faults.py --sdc $< --signoff $(SDC_VIEWS_SIGNOFF)/$(TILE_SIGNOFF_NAME) --out $(SDC_VIEWS_SELFTEST)

$(foreach corner,SS FF,\
  $(foreach fault,$(SDC_VIEWS_FAULTS),\
    $(eval $(call sdc_views_readback,$(SDC_VIEWS_SELFTEST)/$(fault)/abt_tile_func_$(corner).txt,abt_tile,func,$(corner),$(SDC_VIEWS_SELFTEST)/$(fault)/abt_tile_func.sdc,$(SDC_VIEWS_SIGNOFF)/$(TILE_SIGNOFF_NAME))))\
  $(eval $(call sdc_views_readback,$(SDC_VIEWS_OTHER_LAYOUT)/abt_tile_func_$(corner).txt,abt_tile,func,$(corner),$(SDC_VIEWS_OTHER_LAYOUT)/abt_tile_func.sdc,$(SDC_VIEWS_OTHER_LAYOUT)/signoff/$(TILE_SIGNOFF_NAME))))
$(eval $(call sdc_views_readback,$(SDC_VIEWS_SELFTEST)/no_spef/abt_tile_func_FF.txt,abt_tile,func,FF,$(SDC_VIEWS_SELFTEST)/good/abt_tile_func.sdc,$(SDC_VIEWS_SELFTEST)/no_spef/signoff/$(TILE_SIGNOFF_NAME)))

# Arguments: reports and constraints folder, sign-off folder, the bad input, expected failure.
sdc_views_expect_failure = \
	if $(SDC_VIEWS_JUDGE) --levels abt_tile --runs $(TILE_SIGNOFF_NAME) --modes func --reports $(1) --sdc $(1) --signoff $(2) > $(1)/judge.log 2>&1; then \
	  cat $(1)/judge.log; echo "sdc-views-selftest: the check passed $(3)"; exit 1; fi; \
	grep -qF -- '$(4)' $(1)/judge.log || { cat $(1)/judge.log; echo "sdc-views-selftest: no '$(4)' for $(3)"; exit 1; }; \
	grep -F -- '$(4)' $(1)/judge.log

SDC_VIEWS_GOOD := $(foreach corner,SS FF,$(SDC_VIEWS_OUT)/abt_tile_func_$(corner).txt)
SDC_VIEWS_SHORT_NET := abt_tile func FF: loaded nets without parasitics: 1 (first
SDC_VIEWS_NO_SPEF := $(SDC_VIEWS_SELFTEST)/no_spef/signoff/$(TILE_SIGNOFF_NAME)/parasitics/FF.spef missing

sdc-views-selftest: $(foreach fault,$(SDC_VIEWS_FAULTS) other_layout,$(foreach corner,SS FF,$(SDC_VIEWS_SELFTEST)/$(fault)/abt_tile_func_$(corner).txt)) \
  $(SDC_VIEWS_SELFTEST)/no_figure/$(TILE_SIGNOFF_NAME)/report.json $(SDC_VIEWS_GOOD)
	@$(call sdc_views_expect_failure,$(SDC_VIEWS_SELFTEST)/no_reference,$(SDC_VIEWS_SIGNOFF),a view without its reference pin,abt_tile func: hold FF: read back)
	@$(call sdc_views_expect_failure,$(SDC_VIEWS_SELFTEST)/output_budget,$(SDC_VIEWS_SIGNOFF),a view with wider output budgets,abt_tile func: setup SS: read back)
	@$(call sdc_views_expect_failure,$(SDC_VIEWS_OTHER_LAYOUT),$(SDC_VIEWS_OTHER_LAYOUT)/signoff,an extraction one net short,$(SDC_VIEWS_SHORT_NET))
	@mkdir -p $(SDC_VIEWS_SELFTEST)/good $(SDC_VIEWS_SELFTEST)/no_hold $(SDC_VIEWS_SELFTEST)/flow_spef
	@cp $(SDC_VIEWS_GOOD) $(SDC_VIEWS_OUT)/abt_tile_func.sdc $(SDC_VIEWS_SELFTEST)/good/
	@$(call sdc_views_expect_failure,$(SDC_VIEWS_SELFTEST)/good,$(SDC_VIEWS_SELFTEST)/no_figure,a sign-off report without the figure,no figure hold_slack_func_FF_ns)
	@cp $(SDC_VIEWS_OUT)/abt_tile_func.sdc $(SDC_VIEWS_OUT)/abt_tile_func_SS.txt $(SDC_VIEWS_SELFTEST)/no_hold/
	@grep -v -P '^slack\thold\t' $(SDC_VIEWS_OUT)/abt_tile_func_FF.txt > $(SDC_VIEWS_SELFTEST)/no_hold/abt_tile_func_FF.txt
	@$(call sdc_views_expect_failure,$(SDC_VIEWS_SELFTEST)/no_hold,$(SDC_VIEWS_SIGNOFF),a report without its hold slack,abt_tile func FF: no hold slack)
	@cp $(SDC_VIEWS_OUT)/abt_tile_func.sdc $(SDC_VIEWS_OUT)/abt_tile_func_SS.txt $(SDC_VIEWS_SELFTEST)/flow_spef/
	@sed 's#^spef\t.*#spef\t$(basename $(SDC_VIEWS_DB_abt_tile)).spef#' $(SDC_VIEWS_OUT)/abt_tile_func_FF.txt > $(SDC_VIEWS_SELFTEST)/flow_spef/abt_tile_func_FF.txt
	@$(call sdc_views_expect_failure,$(SDC_VIEWS_SELFTEST)/flow_spef,$(SDC_VIEWS_SIGNOFF),a report timed on the flow's extraction,abt_tile func FF: timed on $(basename $(SDC_VIEWS_DB_abt_tile)).spef,)
	@rm -rf $(SDC_VIEWS_SELFTEST)/no_spef
	@mkdir -p $(SDC_VIEWS_SELFTEST)/no_spef/signoff/$(TILE_SIGNOFF_NAME)
	@if $(MAKE) --no-print-directory $(SDC_VIEWS_SELFTEST)/no_spef/abt_tile_func_FF.txt > $(SDC_VIEWS_SELFTEST)/no_spef/make.log 2>&1; then \
	  cat $(SDC_VIEWS_SELFTEST)/no_spef/make.log; echo "sdc-views-selftest: the read-back ran without the sign-off's extraction"; exit 1; fi
	@grep -F -- '$(SDC_VIEWS_NO_SPEF)' $(SDC_VIEWS_SELFTEST)/no_spef/make.log || \
	  { cat $(SDC_VIEWS_SELFTEST)/no_spef/make.log; echo "sdc-views-selftest: no '$(SDC_VIEWS_NO_SPEF)' for a sign-off run without its extraction"; exit 1; }
	@echo "sdc-views-selftest: the check failed on each bad input, for its reason"

.NOTPARALLEL: sdc-views sdc-views-selftest
.PHONY: sdc-views sdc-views-files sdc-views-selftest
