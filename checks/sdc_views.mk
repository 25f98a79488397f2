# Standalone constraint views of both levels, read back against sign-off

SDC_VIEWS_OUT := build/sdc_views
SDC_VIEWS_LEVELS := abt_tile abt_top
SDC_VIEWS_MODES := func shift
SDC_VIEWS_SIGNOFF := build/signoff
SDC_VIEWS_DB_abt_tile := build/abt_tile/finish.odb
SDC_VIEWS_DB_abt_top := build/abt_top/top_finish.odb

# Arguments: level, corner (SS or FF).
sdc_views_libs = $(if $(filter SS,$(2)),$(SLOW_LIBS),$(FAST_LIBS))
sdc_views_macros = $($(1)_MACRO_LIBS) $(if $(filter abt_top,$(1)),build/abt_tile/views/abt_tile_$(if $(filter SS,$(2)),ss,ff).lib)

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

# One corner a session, on the routed netlist and its extraction.
# Arguments: report, level, mode, corner, constraints.
define sdc_views_readback
$(1): flow/sdc_readback.tcl $(5) FORCE
	@mkdir -p $$(@D)
	SIGNOFF_MODE=$(3) CORNER=$(4) DESIGN=$(2) LIB_FILES="$(call sdc_views_libs,$(2),$(4))" \
	  MACRO_LIBS="$(call sdc_views_macros,$(2),$(4))" NETLIST=$(basename $(SDC_VIEWS_DB_$(2))).v \
	  SPEF=$(basename $(SDC_VIEWS_DB_$(2))).spef SDC_FILES="$(5)" REPORT=$$@ \
	  $(PNR) $(PNR_LOG) $$(basename $$@).log flow/sdc_readback.tcl > /dev/null 2>&1 || { tail -30 $$(basename $$@).log; exit 1; }
endef

SDC_VIEWS := $(foreach level,$(SDC_VIEWS_LEVELS),$(foreach mode,$(SDC_VIEWS_MODES),$(SDC_VIEWS_OUT)/$(level)_$(mode).sdc))
SDC_VIEWS_REPORTS :=
$(foreach level,$(SDC_VIEWS_LEVELS),$(foreach mode,$(SDC_VIEWS_MODES),\
  $(eval $(call sdc_views_write,$(level),$(mode)))\
  $(foreach corner,SS FF,\
    $(eval SDC_VIEWS_REPORTS += $(SDC_VIEWS_OUT)/$(level)_$(mode)_$(corner).txt)\
    $(eval $(call sdc_views_readback,$(SDC_VIEWS_OUT)/$(level)_$(mode)_$(corner).txt,$(level),$(mode),$(corner),$(SDC_VIEWS_OUT)/$(level)_$(mode).sdc)))))

SDC_VIEWS_JUDGE = python3 checks/sdc_views.py

sdc-views: $(SDC_VIEWS_REPORTS)
	$(SDC_VIEWS_JUDGE) --levels $(SDC_VIEWS_LEVELS) --modes $(SDC_VIEWS_MODES) --reports $(SDC_VIEWS_OUT) \
	  --sdc $(SDC_VIEWS_OUT) --signoff $(SDC_VIEWS_SIGNOFF) --summary $(SDC_VIEWS_OUT)/summary.txt

# The check must fail on the tile's functional view with its reference pin
# dropped and with 100 ps more outside every output, on a sign-off report
# that lacks a figure and on a read-back report that lacks its hold slack,
# each for that reason.
SDC_VIEWS_SELFTEST := $(SDC_VIEWS_OUT)/selftest
SDC_VIEWS_FAULTS := no_reference output_budget

$(foreach fault,$(SDC_VIEWS_FAULTS),$(SDC_VIEWS_SELFTEST)/$(fault)/abt_tile_func.sdc) $(SDC_VIEWS_SELFTEST)/no_figure/abt_tile/report.json &: \
  $(SDC_VIEWS_OUT)/abt_tile_func.sdc tests/cases/make_sdc_faults.py
	python3 tests/cases/make_sdc_faults.py --sdc $< --report $(SDC_VIEWS_SIGNOFF)/abt_tile/report.json --out $(SDC_VIEWS_SELFTEST)

$(foreach fault,$(SDC_VIEWS_FAULTS),$(foreach corner,SS FF,\
  $(eval $(call sdc_views_readback,$(SDC_VIEWS_SELFTEST)/$(fault)/abt_tile_func_$(corner).txt,abt_tile,func,$(corner),$(SDC_VIEWS_SELFTEST)/$(fault)/abt_tile_func.sdc))))

# Arguments: reports and constraints folder, sign-off folder, the bad input, expected failure.
sdc_views_expect_failure = \
	if $(SDC_VIEWS_JUDGE) --levels abt_tile --modes func --reports $(1) --sdc $(1) --signoff $(2) > $(1)/judge.log 2>&1; then \
	  cat $(1)/judge.log; echo "sdc-views-selftest: the check passed $(3)"; exit 1; fi; \
	grep -qF -- '$(4)' $(1)/judge.log || { cat $(1)/judge.log; echo "sdc-views-selftest: no '$(4)' for $(3)"; exit 1; }; \
	grep -F -- '$(4)' $(1)/judge.log

SDC_VIEWS_GOOD := $(foreach corner,SS FF,$(SDC_VIEWS_OUT)/abt_tile_func_$(corner).txt)

sdc-views-selftest: $(foreach fault,$(SDC_VIEWS_FAULTS),$(foreach corner,SS FF,$(SDC_VIEWS_SELFTEST)/$(fault)/abt_tile_func_$(corner).txt)) \
  $(SDC_VIEWS_SELFTEST)/no_figure/abt_tile/report.json $(SDC_VIEWS_GOOD)
	@$(call sdc_views_expect_failure,$(SDC_VIEWS_SELFTEST)/no_reference,$(SDC_VIEWS_SIGNOFF),a view without its reference pin,abt_tile func: hold FF: read back)
	@$(call sdc_views_expect_failure,$(SDC_VIEWS_SELFTEST)/output_budget,$(SDC_VIEWS_SIGNOFF),a view with wider output budgets,abt_tile func: setup SS: read back)
	@mkdir -p $(SDC_VIEWS_SELFTEST)/good $(SDC_VIEWS_SELFTEST)/no_hold
	@cp $(SDC_VIEWS_GOOD) $(SDC_VIEWS_OUT)/abt_tile_func.sdc $(SDC_VIEWS_SELFTEST)/good/
	@$(call sdc_views_expect_failure,$(SDC_VIEWS_SELFTEST)/good,$(SDC_VIEWS_SELFTEST)/no_figure,a sign-off report without the figure,no figure hold_slack_func_FF_ns)
	@cp $(SDC_VIEWS_OUT)/abt_tile_func.sdc $(SDC_VIEWS_OUT)/abt_tile_func_SS.txt $(SDC_VIEWS_SELFTEST)/no_hold/
	@grep -v -P '^slack\thold\t' $(SDC_VIEWS_OUT)/abt_tile_func_FF.txt > $(SDC_VIEWS_SELFTEST)/no_hold/abt_tile_func_FF.txt
	@$(call sdc_views_expect_failure,$(SDC_VIEWS_SELFTEST)/no_hold,$(SDC_VIEWS_SIGNOFF),a report without its hold slack,abt_tile func FF: no hold slack)
	@echo "sdc-views-selftest: the check failed on each bad input, for its reason"

.NOTPARALLEL: sdc-views sdc-views-selftest
.PHONY: sdc-views sdc-views-selftest
