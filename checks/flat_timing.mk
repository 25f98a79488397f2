# Flat timing of the top, with the routed tile under each placement

TILE_BUILD ?= build/abt_tile

FLAT_OUT := build/flat_timing$(CHECKS_SUFFIX)
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF
FLAT_NETLISTS := $(TOP_BUILD)/top_finish.v $(TILE_BUILD)/finish.v
FLAT_PARASITICS := $(TOP_BUILD)/top_finish.spef $(TILE_BUILD)/finish.spef
# The judge takes the tile placements that the sessions must time from the
# top's DEF.
FLAT_DEF := $(TOP_BUILD)/top_finish.def
# Sessions with another extraction or other corners picked their reference
# of the port budgets up to 3.2 ps from the mean clock arrival that this one
# measures (run 17), so every register within 3.5 ps could serve.
FLAT_REFERENCE_TOLERANCE := 3.5
corner_lib_files = $(or $(if $(filter SS,$(1)),$(SLOW_LIBS)),$(if $(filter FF,$(1)),$(FAST_LIBS)),$(TYPICAL_LIBS))

# One corner a session, so that each reads its own cells' views alone. The
# runs take half a minute each and always run again.
# Arguments: report, mode, corner, constraints, and the folders that hold
# the top's and the tile's netlist and parasitics where they are not the
# builds'.
define flat_run
$(1): flow/flat_timing.tcl $(4) $(if $(5),,$(FLAT_NETLISTS) $(FLAT_PARASITICS)) FORCE
	@mkdir -p $$(@D)
	$$(top_design_known)SIGNOFF_MODE=$(2) CORNER=$(3) TOP_DESIGN=$(TOP_DESIGN) REFERENCE_TOLERANCE=$(FLAT_REFERENCE_TOLERANCE) LIB_FILES="$(call corner_lib_files,$(3))" MACRO_LIBS="$(abt_top_MACRO_LIBS)" \
	  SDC_FILES="$(4)" TOP_NETLIST=$(or $(5),$(TOP_BUILD))/top_finish.v TILE_NETLIST=$(or $(6),$(TILE_BUILD))/finish.v \
	  TOP_SPEF=$(or $(5),$(TOP_BUILD))/top_finish.spef TILE_SPEF=$(or $(6),$(TILE_BUILD))/finish.spef TILE_MASTER=abt_tile REPORT=$$@ \
	  $(PNR) $(PNR_LOG) $$(basename $$@).log flow/flat_timing.tcl > /dev/null 2>&1 || { tail -30 $$(basename $$@).log; exit 1; }
endef

FLAT_REPORTS :=
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval FLAT_REPORTS += $(FLAT_OUT)/$(mode)_$(corner).txt)\
  $(eval $(call flat_run,$(FLAT_OUT)/$(mode)_$(corner).txt,$(mode),$(corner),$(abt_top_SDC)))))

FLAT_JUDGE = python3 checks/flat_timing.py --def $(FLAT_DEF) \
  --reference-tolerance $(FLAT_REFERENCE_TOLERANCE)

flat-timing: $(FLAT_REPORTS)
	$(FLAT_JUDGE) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --reports $(FLAT_OUT) --summary $(FLAT_OUT)/summary.txt

# The check must fail on a clock 200 ps short, there also over the reference
# picks, on a report that lacks its hold figures or its figures over the
# picks, on one whose picks were taken within another tolerance, on one
# where a placement's own paths read 5 ps apart from the others', on one
# whose output is due 5 ps before the sign-off's count of its budget and on
# a line that it cannot read, each for that reason. With spare islands
# added, it must count their flops apart and fail on the one without a
# clock alone, then on an unclocked pin that no spare accounts for and on a
# spare count that the list does not bear out.
FLAT_SELFTEST := $(FLAT_OUT)/selftest
$(eval $(call flat_run,$(FLAT_SELFTEST)/tight/func_TT.txt,func,TT,tests/cases/flat_timing_tight.sdc))

# Spare islands added to copies of the top and the tile, with their
# parasitics, and one spare flop of the top clocked from its tie-low cell
FLAT_SPARES := $(FLAT_SELFTEST)/spares
$(FLAT_SPARES)/inputs: $(FLAT_NETLISTS) $(FLAT_PARASITICS) $(FLAT_DEF) $(TILE_BUILD)/finish.def tests/cases/make_spare_cases.py
	$(top_design_known)rm -rf $@ && mkdir -p $@
	python3 tests/cases/make_spare_cases.py add --level tile --def $(TILE_BUILD)/finish.def --lef $(SPARE_LEFS) \
	  --netlist $(TILE_BUILD)/finish.v --module abt_tile --spef $(TILE_BUILD)/finish.spef --out $@/tile
	python3 tests/cases/make_spare_cases.py add --level top --def $(FLAT_DEF) --lef $(SPARE_LEFS) \
	  --netlist $(TOP_BUILD)/top_finish.v --module $(TOP_DESIGN) --spef $(TOP_BUILD)/top_finish.spef \
	  --unclock-one --out $@/top
$(FLAT_SPARES)/func_TT.txt: $(FLAT_SPARES)/inputs
$(eval $(call flat_run,$(FLAT_SPARES)/func_TT.txt,func,TT,$(abt_top_SDC),$(FLAT_SPARES)/inputs/top,$(FLAT_SPARES)/inputs/tile))

FLAT_SPARE_UNCLOCKED = $(shell cat $(FLAT_SPARES)/inputs/top/unclocked.txt 2>/dev/null)

flat_expect_failure = \
	if $(FLAT_JUDGE) --modes func --corners TT --reports $(1) > $(1)/judge.log 2>&1; then \
	  cat $(1)/judge.log; echo "flat-timing-selftest: the check passed $(2)"; exit 1; fi; \
	grep -qF -- '$(3)' $(1)/judge.log || { cat $(1)/judge.log; echo "flat-timing-selftest: no '$(3)' for $(2)"; exit 1; }

flat-timing-selftest: $(FLAT_SELFTEST)/tight/func_TT.txt $(FLAT_SPARES)/func_TT.txt
	@$(call flat_expect_failure,$(FLAT_SELFTEST)/tight,a clock 200 ps short,func TT: setup WNS -)
	@$(call flat_expect_failure,$(FLAT_SELFTEST)/tight,a clock 200 ps short,func TT: setup slack over the reference picks -)
	@mkdir -p $(FLAT_SELFTEST)/no_picks $(FLAT_SELFTEST)/other_tolerance
	@grep -v -P '^pick_slack\tsetup\t' $< > $(FLAT_SELFTEST)/no_picks/func_TT.txt
	@$(call flat_expect_failure,$(FLAT_SELFTEST)/no_picks,a report without its figures over the picks,func TT: no setup slack over the reference picks)
	@sed -E 's/^(reference\t[^\t]+\t[^\t]+\t[^\t]+\t)[^\t]+/\10.5/' $< > $(FLAT_SELFTEST)/other_tolerance/func_TT.txt
	@$(call flat_expect_failure,$(FLAT_SELFTEST)/other_tolerance,picks within 0.5 ps,within 0.5 ps of the mean)
	@! grep -qF 'on paths within one placement' $(FLAT_SELFTEST)/tight/judge.log || \
	  { cat $(FLAT_SELFTEST)/tight/judge.log; echo "flat-timing-selftest: the placements read apart before the edit"; exit 1; }
	@mkdir -p $(FLAT_SELFTEST)/placement_apart
	@awk -F '\t' -v OFS='\t' '!moved && $$1 == "placement_own" && $$3 == "setup" { $$4 = sprintf("%.2f", $$4 - 5); moved = 1 } 1' \
	  $< > $(FLAT_SELFTEST)/placement_apart/func_TT.txt
	@$(call flat_expect_failure,$(FLAT_SELFTEST)/placement_apart,a placement 5 ps apart,setup on paths within one placement reads)
	@! grep -qF 'as the sign-off counts its' $(FLAT_SELFTEST)/tight/judge.log || \
	  { cat $(FLAT_SELFTEST)/tight/judge.log; echo "flat-timing-selftest: an output was due off the sign-off's count before the edit"; exit 1; }
	@mkdir -p $(FLAT_SELFTEST)/output_early
	@awk -F '\t' -v OFS='\t' '!moved && $$1 == "output_path" && $$2 == "setup" { $$5 = sprintf("%.3f", $$5 - 5); moved = 1 } 1' \
	  $< > $(FLAT_SELFTEST)/output_early/func_TT.txt
	@$(call flat_expect_failure,$(FLAT_SELFTEST)/output_early,an output due 5 ps early,as the sign-off counts its)
	@mkdir -p $(FLAT_SELFTEST)/no_hold $(FLAT_SELFTEST)/garbled
	@grep -v -P '^(slack|(placement_slack|placement_edge)\t[^\t]+)\thold\t' $< > $(FLAT_SELFTEST)/no_hold/func_TT.txt
	@$(call flat_expect_failure,$(FLAT_SELFTEST)/no_hold,a report without hold figures,func TT: no hold slack)
	@{ cat $<; echo 'slack setup fast'; } > $(FLAT_SELFTEST)/garbled/func_TT.txt
	@$(call flat_expect_failure,$(FLAT_SELFTEST)/garbled,a line it cannot read,cannot read line)
	@$(call flat_expect_failure,$(FLAT_SPARES),a spare flop without a clock,func TT: spare flop $(FLAT_SPARE_UNCLOCKED) has no clock)
	@test "$$(grep -c '^FAIL' $(FLAT_SPARES)/judge.log)" = 1 || \
	  { cat $(FLAT_SPARES)/judge.log; echo "flat-timing-selftest: the spares failed for more than their one flop"; exit 1; }
	@tiles=$$(grep -cP '^placement\t' $(FLAT_SPARES)/func_TT.txt); \
	  spares=$$(( tiles * $$(grep -cE '^ *SDFH\w+ +\\?spare_' $(FLAT_SPARES)/inputs/tile/finish.v) \
	    + $$(grep -cE '^ *SDFH\w+ +\\?spare_' $(FLAT_SPARES)/inputs/top/top_finish.v) )); \
	  grep -qF "in every mode and corner: $$spares, $$((spares - 1)) clocked" $(FLAT_SPARES)/judge.log || \
	  { cat $(FLAT_SPARES)/judge.log; echo "flat-timing-selftest: the spares are not counted as $$spares, one without a clock"; exit 1; }
	@mkdir -p $(FLAT_SELFTEST)/spare_said_clocked $(FLAT_SELFTEST)/spare_unlisted
	@sed -E 's/^(spare_flop\t[^\t]+\t)none$$/\1clk/' $(FLAT_SPARES)/func_TT.txt > $(FLAT_SELFTEST)/spare_said_clocked/func_TT.txt
	@$(call flat_expect_failure,$(FLAT_SELFTEST)/spare_said_clocked,an unclocked pin left over from the spares,func TT: 1 register clock pins have no clock)
	@awk '!gone && /^spare_flop\t/ { gone = 1; next } 1' $(FLAT_SPARES)/func_TT.txt > $(FLAT_SELFTEST)/spare_unlisted/func_TT.txt
	@$(call flat_expect_failure,$(FLAT_SELFTEST)/spare_unlisted,a spare flop counted and not listed,spare flops counted)
	@echo "flat-timing-selftest: the check failed on each bad input, for its reason"

# One path within the placements, flat against the tile alone and the tile's
# sign-off, part by part (run 29). It runs five sessions, the flat ones with
# and without the check's timer settings, and judges nothing. The path is
# the worst within a placement in the flat report, or FLAT_GAP_START (the
# launching register) to FLAT_GAP_END (a pin), named within the tile, with
# each $ written $$. With FLAT_GAP_IN_TOP=1 the path is the top's, into the
# output port FLAT_GAP_END, and is timed flat with its budget counted both
# ways, at the flat pick and at the sign-off's, against the top's sign-off.
FLAT_GAP_CORNER ?= SS
FLAT_GAP_PLACEMENTS ?=
FLAT_GAP_REPORT ?= $(FLAT_OUT)/func_$(FLAT_GAP_CORNER).txt
FLAT_GAP_START ?=
FLAT_GAP_END ?=
FLAT_GAP_IN_TOP ?=
TILE_SIGNOFF_RUN ?= build/signoff/$(TILE_SIGNOFF_NAME)
TOP_SIGNOFF_RUN ?= build/signoff/$(TOP_SIGNOFF_NAME)

# Tile placements that each top must hold
FLAT_GAP_TILES_abt_top := 16
FLAT_GAP_TILES_abt_top12 := 12
flat-gap: flow/path_parts.tcl flow/flat_open.tcl
	$(top_design_known)TOP_DESIGN=$(TOP_DESIGN) LIB_FILES="$(call corner_lib_files,$(FLAT_GAP_CORNER))" MACRO_LIBS="$(abt_top_MACRO_LIBS)" \
	  python3 checks/flat_gap.py --top-build $(TOP_BUILD) --tile-build $(TILE_BUILD) --tiles $(FLAT_GAP_TILES_$(TOP_DESIGN)) \
	  $(if $(FLAT_GAP_PLACEMENTS),--placements $(FLAT_GAP_PLACEMENTS)) \
	  $(if $(FLAT_GAP_START),--path '$(FLAT_GAP_START)' '$(FLAT_GAP_END)',--flat-report $(FLAT_GAP_REPORT)) \
	  --corner $(FLAT_GAP_CORNER) --top-sdc $(abt_top_SDC) --tile-sdc $(abt_tile_SDC) \
	  $(if $(FLAT_GAP_IN_TOP),--signoff $(TOP_SIGNOFF_RUN) --in-top,--signoff $(TILE_SIGNOFF_RUN)) \
	  --timing-options "$(TIMING_OPTIONS)" --pnr "$(PNR) $(PNR_LOG)" --out $(FLAT_OUT)/gap$(if $(FLAT_GAP_IN_TOP),_top)

.NOTPARALLEL: flat-timing flat-timing-selftest flat-gap
.PHONY: flat-timing flat-timing-selftest flat-gap
