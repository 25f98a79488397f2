# keep_all ECO: release 1.2's top, made on release 1.1's routed database
#
# Release 1.1's RTL, scripts and database stay as they are and build as
# before into build/abt_top. The RTL and bench change is a patch, applied
# here to a copy of the sources, and the layout change is a script on the
# routed database of release 1.1.

ECO_OUT := build/abt_top_eco
ECO_SRC := $(ECO_OUT)/src
ECO_DIR := eco/keep_all
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tests.patch
ECO_BASE := build/abt_top/top_finish.odb
ECO_RTL := $(foreach unit,$(TOP_UNITS),$(ECO_SRC)/rtl/$(unit).sv)
ECO_DESIGN := $(ECO_OUT)/design.json

# Sources
# A copy of the RTL, the bench and the design description, with the
# patches applied, and the description's paths pointed at the copy
$(ECO_DESIGN) $(ECO_RTL) &: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv) design.json $(ECO_DIR)/relocate.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_DIR)/relocate.py --design $(ECO_SRC)/design.json --source $(ECO_SRC) --out $(ECO_DESIGN)

eco-sources: $(ECO_DESIGN)

# The ECO's own checks, which make checks runs with the others
ECO_CHECKS := eco-equiv-rtl eco-equiv-base eco-compare eco-tile-unchanged
ECO_CHECK_SELFTESTS := eco-equiv-selftest

# Settings of the ECO's proofs, which the tops' other proofs take too: both
# clocks, with scan_en and test_mode held low
ECO_EQUIV = EQUIV_CONSTANTS="scan_en: 0, test_mode: 0" EQUIV_CLOCKS="clk ring_clk" EQUIV_OPTIONS="control_rule: off" EQUIV_WALL_S=3600

ifeq ($(LEVEL),abt_top)

ECO_REPORTS := $(ECO_OUT)/reports

# As for the other stages, a step redoes when the content of its inputs or
# its command changes. Arguments: step, inputs, command.
define eco_sum
$(ECO_OUT)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$$(strip $(3))'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Synthesis of the new RTL, the reference of the proofs and of sign-off
ECO_SYNTH_INPUTS := $(ECO_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk
$(eval $(call eco_sum,synth,$(ECO_SYNTH_INPUTS),$(SYNTH) $(LIB_FILES) $(DONT_USE_CELLS) $(BLACKBOXES) $(MACRO_LIBS)))
$(ECO_OUT)/synth.v: $(ECO_OUT)/synth.sum
	@mkdir -p $(ECO_REPORTS)
	RTL_FILES="$(ECO_RTL)" REPORTS=$(ECO_REPORTS) NETLIST=$@ $(SYNTH) > $(ECO_OUT)/synth.log 2>&1 || { tail -20 $(ECO_OUT)/synth.log; exit 1; }

# Layout stages. Arguments: stage, input, script, further inputs, environment.
ECO_LAYOUT_ENV = LEF_FILES="$(LEF_FILES) $(TOP_LEFS)" MACRO_LIBS="$(MACRO_LIBS) $(TILE_LIB)" REPORTS=$(ECO_REPORTS)
define eco_stage
$(eval $(call eco_sum,$(1),$(2) $(3) $(ECO_DIR)/common.tcl $(TOP_COMMON) $(TILE_LEF) $(TILE_LIB) $(4),$(PNR) $(LIB_FILES) $(MACRO_LIBS) $(5)))
$(ECO_OUT)/$(1).odb: $(ECO_OUT)/$(1).sum
	@mkdir -p $(ECO_REPORTS)
	STAGE=$(1) INPUT=$(2) OUTPUT=$$@ $(ECO_LAYOUT_ENV) $(5) \
	  $(PNR) $(PNR_LOG) $(ECO_OUT)/$(1).log $(3) > /dev/null 2>&1 || { tail -30 $(ECO_OUT)/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,keep_all_eco,$(ECO_BASE),$(ECO_DIR)/eco.tcl,$(ECO_DIR)/changes.txt,CHANGE_LIST=$(ECO_DIR)/changes.txt))
# Shift mode's hold comes first, as in release 1.1's routed ECO, so that the
# functional pass sees what its cells cost.
ECO_TIMING_ENV := $(TOP_CORNERS) TOUCHED_NETS=$(ECO_REPORTS)/keep_all_nets.txt
$(eval $(call eco_stage,keep_all_timing_shift,$(ECO_OUT)/keep_all_eco.odb,$(ECO_DIR)/timing.tcl,$(TOP_CORNER_INPUTS) $(ECO_REPORTS)/keep_all_nets.txt,$(ECO_TIMING_ENV) SIGNOFF_MODE=shift))
$(eval $(call eco_stage,keep_all_timing,$(ECO_OUT)/keep_all_timing_shift.odb,$(ECO_DIR)/timing.tcl,$(TOP_CORNER_INPUTS) $(ECO_REPORTS)/keep_all_nets.txt,$(ECO_TIMING_ENV)))
$(ECO_REPORTS)/keep_all_nets.txt: $(ECO_OUT)/keep_all_eco.odb ;
# The finish stage of release 1.1 closes the fill and writes the final
# database, netlist, parasitics and figures.
$(eval $(call eco_stage,top_finish,$(ECO_OUT)/keep_all_timing.odb,flow/top_finish.tcl,$(TOP_CORNER_INPUTS) $(ECO_OUT)/synth.v,$(TOP_CORNERS) SYNTH_NETLIST=$(ECO_OUT)/synth.v))
$(ECO_OUT)/top_finish.def $(ECO_OUT)/top_finish.v $(ECO_OUT)/top_finish.spef: $(ECO_OUT)/top_finish.odb ;

# Stream
ECO_GDS_INPUTS := $(ECO_OUT)/top_finish.def flow/top_gds.py $(LAYER_MAP) $(GDS_FILES) $(TILE_GDS) $(TOP_LEFS)
$(eval $(call eco_sum,top_gds,$(ECO_GDS_INPUTS),$(PYTHON_EXE)))
$(ECO_OUT)/top_gds.sum: $(ECO_OUT)/top_finish.odb
$(ECO_OUT)/top_final.gds: $(ECO_OUT)/top_gds.sum
	DESIGN=abt_top DEF=$(ECO_OUT)/top_finish.def LEF_FILES="$(LEF_FILES) $(TOP_LEFS)" GDS_FILES="$(GDS_FILES)" \
	  BLOCK_GDS_FILES="$(TILE_GDS)" EMPTY_CELLS="fakeram_256x64 fakeram7_128x64" LAYER_MAP=$(LAYER_MAP) OUTPUT=$@ \
	  $(PYTHON_EXE) flow/top_gds.py > $(ECO_OUT)/top_gds.log 2>&1 || { tail -20 $(ECO_OUT)/top_gds.log; exit 1; }

# Hand-off views, one corner a session as for release 1.1, and the
# abstract's notch cut as at every top (flow/top.mk)
ECO_VIEWS := $(ECO_OUT)/views
# Arguments: corner, its libraries, the abstract if this session writes it.
define eco_view_stage
$(eval $(call eco_sum,top_views_$(1),$(ECO_OUT)/top_finish.odb $(ECO_OUT)/top_finish.spef flow/views.tcl flow/open.tcl \
  $(TOP_VIEWS)/abt_top.sdc $(call TILE_VIEW_LIB,$(1)) $(TILE_LEF) tools/tools.mk \
  $(if $(3),$(call abstract_notch_inputs,$(ECO_OUT)/top_finish.def)),$(PNR) $(2) $(MACRO_LIBS) $(3)))
$(ECO_VIEWS)/abt_top_$(1).lib $(3) &: $(ECO_OUT)/top_views_$(1).sum $(TOP_VIEWS)/abt_top.sdc
	@mkdir -p $(ECO_REPORTS) $$(@D)
	VIEW_CORNER=$(1) LIB_FILES="$(2)" MACRO_LIBS="$(MACRO_LIBS) $(call TILE_VIEW_LIB,$(1))" LEF_FILES="$(LEF_FILES) $(TOP_LEFS)" \
	  SDC_FILES=$(TOP_VIEWS)/abt_top.sdc ABSTRACT=$(3) INPUT=$(ECO_OUT)/top_finish.odb OUTPUT=$(ECO_VIEWS)/abt_top_$(1).lib \
	  REPORTS=$(ECO_REPORTS) $(PNR) $(PNR_LOG) $(ECO_OUT)/top_views_$(1).log flow/views.tcl > /dev/null 2>&1 || { tail -30 $(ECO_OUT)/top_views_$(1).log; exit 1; }
	$(if $(3),$(call abstract_notch,$(ECO_OUT)/top_finish.def,$(3)))
endef
$(eval $(call eco_view_stage,ss,$(SLOW_LIBS),$(ECO_VIEWS)/abt_top.lef))
$(eval $(call eco_view_stage,ff,$(FAST_LIBS)))
$(eval $(call eco_view_stage,tt,$(TYPICAL_LIBS)))

# Leakage before recovery (release 1.1's, which the ECO leaves as it was)
# and after the ECO, one session a corner
$(ECO_REPORTS)/leakage.txt: $(ECO_OUT)/top_finish.odb build/abt_top/top_eco.odb flow/leakage.tcl
	@mkdir -p $(ECO_REPORTS)
	for corner in SS TT FF; do \
	  for stage in before after; do \
	    input=$$([ $$stage = before ] && echo build/abt_top/top_eco.odb || echo $(ECO_OUT)/top_finish.odb); \
	    LEAKAGE_CORNER=$$corner STAGE=leakage_$$stage INPUT=$$input $(LEAKAGE_ENV) REPORTS=$(ECO_REPORTS) \
	      $(PNR) $(PNR_LOG) $(ECO_OUT)/leakage_$${stage}_$$corner.log flow/leakage.tcl > /dev/null 2>&1 || { tail -20 $(ECO_OUT)/leakage_$${stage}_$$corner.log; exit 1; }; \
	  done; \
	done
	for corner in ss tt ff; do cat $(ECO_REPORTS)/leakage_before_$$corner.txt $(ECO_REPORTS)/leakage_after_$$corner.txt; done > $@

# Pictures: the whole top, and the ECO's cells marked on its GDS
$(ECO_OUT)/abt_top_routed.png: $(ECO_OUT)/top_finish.odb flow/top_picture.tcl
	$(if $(LAYOUT_VIEW),,$(error tools/tools.mk defines no LAYOUT_VIEW command))
	LEF_FILES="$(CELL_LEFS_ALL)" DEF=$(ECO_OUT)/top_finish.def PICTURE_FILE=$@ \
	  $(LAYOUT_VIEW) flow/top_picture.tcl > $(ECO_OUT)/top_routed_picture.log 2>&1 || { tail -10 $(ECO_OUT)/top_routed_picture.log; exit 1; }

runs/22_keep_all_eco.png: $(ECO_OUT)/top_final.gds $(ECO_DIR)/picture.py
	$(PYTHON_EXE) $(ECO_DIR)/picture.py --gds $(ECO_OUT)/top_final.gds --def $(ECO_OUT)/top_finish.def \
	  --expect $$(grep -c '^cell ' $(ECO_DIR)/changes.txt) --out $@

# What the ECO changed against release 1.1: instances, nets and wires
$(ECO_REPORTS)/keep_all_compare.txt: $(ECO_OUT)/top_finish.odb $(ECO_BASE) $(ECO_DIR)/compare.py $(ECO_REPORTS)/keep_all_nets.txt
	python3 $(ECO_DIR)/compare.py --base build/abt_top/top_finish.def --eco $(ECO_OUT)/top_finish.def \
	  --rerouted $(ECO_REPORTS)/keep_all_nets.txt $(wildcard $(ECO_REPORTS)/keep_all_timing*_nets.txt) --report $@

# Equivalence, with scan_en and test_mode low: the ECO's routed netlist
# against the new RTL, and, with keep_all tied to 0 at both of its
# registers' outputs, against release 1.1's routed netlist
eco-equiv-rtl: $(ECO_OUT)/top_finish.odb $(ECO_RTL)
	$(MAKE) --no-print-directory LEVEL=abt_top equiv EQUIV_INPUT=$(ECO_OUT)/top_finish.odb EQUIV_RTL="$(ECO_RTL)" \
	  EQUIV_DIR=$(ECO_OUT)/equiv_rtl $(ECO_EQUIV)

$(ECO_OUT)/keep_all_tied.odb: $(ECO_OUT)/top_finish.odb $(ECO_DIR)/tie_keep_all.tcl
	STAGE=keep_all_tied INPUT=$< OUTPUT=$@ $(ECO_LAYOUT_ENV) \
	  $(PNR) $(PNR_LOG) $(ECO_OUT)/keep_all_tied.log $(ECO_DIR)/tie_keep_all.tcl > /dev/null 2>&1 || { tail -30 $(ECO_OUT)/keep_all_tied.log; exit 1; }

eco-equiv-base: $(ECO_OUT)/keep_all_tied.odb $(ECO_BASE)
	$(MAKE) --no-print-directory LEVEL=abt_top equiv-netlists EQUIV_REFERENCE_INPUT=$(ECO_BASE) EQUIV_INPUT=$(ECO_OUT)/keep_all_tied.odb \
	  EQUIV_DIR=$(ECO_OUT)/equiv_base $(ECO_EQUIV)

# Each proof must fail where the designs differ: the ECO's netlist against
# release 1.1's RTL, and the ECO's netlist without the ties against release
# 1.1's netlist.
eco-equiv-selftest: $(ECO_OUT)/top_finish.odb $(ECO_BASE)
	$(MAKE) --no-print-directory LEVEL=abt_top equiv EQUIV_INPUT=$(ECO_OUT)/top_finish.odb \
	  EQUIV_DIR=$(ECO_OUT)/equiv_selftest_rtl EQUIV_EXPECT=different $(ECO_EQUIV)
	$(MAKE) --no-print-directory LEVEL=abt_top equiv-netlists EQUIV_REFERENCE_INPUT=$(ECO_BASE) EQUIV_INPUT=$(ECO_OUT)/top_finish.odb \
	  EQUIV_DIR=$(ECO_OUT)/equiv_selftest_base EQUIV_EXPECT=different $(ECO_EQUIV)
	@echo "eco-equiv-selftest: both proofs failed where the designs differ"

# The paths of the change, on release 1.1's layout and on the ECO's, each
# session in one mode on the flow's extraction of its own layout
eco-paths: $(ECO_OUT)/top_finish.odb $(ECO_BASE)
	@mkdir -p $(ECO_REPORTS)
	for mode in func shift; do \
	  for build in build/abt_top $(ECO_OUT); do \
	    label=$$([ $$build = build/abt_top ] && echo release_1.1 || echo eco); \
	    SIGNOFF_MODE=$$mode STAGE=keep_all_paths INPUT=$$build/top_finish.odb SPEF=$$build/top_finish.spef \
	      LABEL="$$label, $$mode mode" REPORT=$(ECO_REPORTS)/keep_all_paths_$${label}_$$mode.txt $(ECO_LAYOUT_ENV) $(TOP_CORNERS) \
	      $(PNR) $(PNR_LOG) $(ECO_OUT)/keep_all_paths_$${label}_$$mode.log $(ECO_DIR)/paths.tcl > /dev/null 2>&1 \
	      || { tail -20 $(ECO_OUT)/keep_all_paths_$${label}_$$mode.log; exit 1; }; \
	  done; \
	done
	@cat $(ECO_REPORTS)/keep_all_paths_*.txt

# The tile is not changed: its hand-off files must equal release 1.1's.
eco-tile-unchanged:
	@test -f $(HANDOFF)/release_1.2/SHA256SUMS || { echo "eco-tile-unchanged: no $(HANDOFF)/release_1.2/SHA256SUMS: run make handoff"; exit 1; }
	@grep -v '^#' $(ECO_DIR)/tile_release_1_1.sha256 > $(ECO_OUT)/tile_release_1_1.sums
	@grep '\./abt_tile/' $(HANDOFF)/release_1.2/SHA256SUMS > $(ECO_OUT)/tile_release_1_2.sums
	@diff $(ECO_OUT)/tile_release_1_1.sums $(ECO_OUT)/tile_release_1_2.sums || \
	  { echo "eco-tile-unchanged: the tile's hand-off files differ from release 1.1's"; exit 1; }
	@echo "eco-tile-unchanged: $$(wc -l < $(ECO_OUT)/tile_release_1_2.sums) tile files equal release 1.1's"

eco-synth: $(ECO_OUT)/synth.v
eco-layout: $(ECO_OUT)/keep_all_eco.odb
eco-timing: $(ECO_OUT)/keep_all_timing.odb
eco-finish: $(ECO_OUT)/top_finish.odb
eco-gds: $(ECO_OUT)/top_final.gds
eco-views: $(ECO_VIEWS)/abt_top.lef $(foreach corner,ss ff tt,$(ECO_VIEWS)/abt_top_$(corner).lib)
eco-leakage: $(ECO_REPORTS)/leakage.txt
eco-picture: $(ECO_OUT)/abt_top_routed.png runs/22_keep_all_eco.png
$(ECO_REPORTS)/keep_all_gds_layers.txt: $(ECO_OUT)/top_final.gds build/abt_top/top_final.gds $(ECO_DIR)/gds_layers.py
	$(PYTHON_EXE) $(ECO_DIR)/gds_layers.py --base build/abt_top/top_final.gds --eco $(ECO_OUT)/top_final.gds --report $@ > /dev/null

eco-compare: $(ECO_REPORTS)/keep_all_compare.txt $(ECO_REPORTS)/keep_all_gds_layers.txt
	@cat $(ECO_REPORTS)/keep_all_compare.txt
	@grep 'layers changed' $(ECO_REPORTS)/keep_all_gds_layers.txt

else

eco-synth eco-layout eco-timing eco-finish eco-gds eco-views eco-leakage eco-picture eco-compare eco-equiv-rtl eco-equiv-base eco-equiv-selftest eco-paths eco-tile-unchanged:
	$(MAKE) LEVEL=abt_top $@

endif

.PHONY: eco-tile-unchanged eco-paths eco-equiv-rtl eco-equiv-base eco-equiv-selftest eco-sources eco-synth eco-layout eco-timing eco-finish eco-gds eco-views eco-leakage eco-picture eco-compare
