# The fix's layout on abt_top_spares' routed database
#
# Included from eco/status_clear.mk. The stages run in the spare cell top's
# make (GRADE=spares LEVEL=abt_top), which gives its tile, SRAM and corner
# settings; the targets below call it from any level.

STATUS_BASE := build/abt_top_spares
STATUS_REPORTS := $(STATUS_OUT)/reports
STATUS_BASE_SUMS := $(STATUS_DIR)/base.sha256
STATUS_BASE_FILES := $(STATUS_BASE)/top_finish.def $(STATUS_BASE)/top_final.gds

# The masters of the islands' gates (flow/spares.tcl)
SPARE_GATE_MASTERS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
  XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
SPARE_TIE_MASTERS := TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R

ifeq ($(LEVEL)_$(GRADE),abt_top_spares)

# As for the other stages, a step redoes when the content of its inputs or
# its command changes. Arguments: step, inputs, command.
define status_sum
$(STATUS_OUT)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$$(strip $(3))'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# The released base
# Masks made on another base would not fit the silicon, so the fix starts
# only from the base whose DEF and GDS were released.
$(STATUS_OUT)/base.ok: $(STATUS_BASE_FILES) $(STATUS_BASE_SUMS)
	@mkdir -p $(@D)
	grep -v '^#' $(STATUS_BASE_SUMS) | sha256sum --check --strict || \
	  { echo "status_clear: the base differs from the released abt_top_spares"; exit 1; }
	touch $@

# The patch on the spare masters
# Setting the sums aside stops the check, for a trial of the stages on a
# base that was not released: STATUS_BASE_CHECK=off.
STATUS_BASE_CHECK ?= on
STATUS_BASE_READY := $(if $(filter on,$(STATUS_BASE_CHECK)),$(STATUS_OUT)/base.ok)

STATUS_SPARE_LIB := $(STATUS_OUT)/spare_cells.lib
$(STATUS_SPARE_LIB): flow/spare_liberty.py
	@mkdir -p $(@D)
	python3 flow/spare_liberty.py --lib $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz,$(SLOW_LIBS)) \
	  --cells $(SPARE_GATE_MASTERS) $(SPARE_TIE_MASTERS) $(PATCH_SYNTH_HELPER_CELLS) --out $@

$(eval $(call status_sum,status_patch,$(STATUS_DIR)/patch.v $(STATUS_SPARE_LIB) tools/patch_synth.mk,$(PATCH_SYNTH_HELPER_CELLS)))
$(STATUS_OUT)/patch_gates.v: PATCH_TOP := status_clear_patch
$(STATUS_OUT)/patch_gates.v: PATCH_LIB := $(STATUS_SPARE_LIB)
$(STATUS_OUT)/patch_gates.v: PATCH_NETLIST := $(STATUS_OUT)/patch_gates.v
$(STATUS_OUT)/patch_gates.v: PATCH_SOURCE := $(STATUS_DIR)/patch.v
$(STATUS_OUT)/patch_gates.v: $(STATUS_OUT)/status_patch.sum
	$(PATCH_SYNTH) > $(STATUS_OUT)/patch_synth.log 2>&1 || { tail -20 $(STATUS_OUT)/patch_synth.log; exit 1; }
$(STATUS_OUT)/patch_gates.txt: $(STATUS_OUT)/patch_gates.v flow/patch_gates.py
	python3 flow/patch_gates.py --netlist $< --masters $(SPARE_GATE_MASTERS) --out $@

# Synthesis of the patched RTL, the reference of the proof and of sign-off
$(eval $(call status_sum,status_synth,$(STATUS_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH) $(LIB_FILES) $(DONT_USE_CELLS) $(BLACKBOXES) $(MACRO_LIBS)))
$(STATUS_OUT)/synth.v: $(STATUS_OUT)/status_synth.sum
	@mkdir -p $(STATUS_REPORTS)
	RTL_FILES="$(STATUS_RTL)" REPORTS=$(STATUS_REPORTS) NETLIST=$@ $(SYNTH) > $(STATUS_OUT)/synth.log 2>&1 || { tail -20 $(STATUS_OUT)/synth.log; exit 1; }

# The fix: the patch's gates on spares, and the changed nets routed
STATUS_LAYOUT_ENV = LEF_FILES="$(LEF_FILES) $(TOP_LEFS)" MACRO_LIBS="$(MACRO_LIBS) $(TILE_LIB)" REPORTS=$(STATUS_REPORTS)
$(eval $(call status_sum,status_eco,$(STATUS_BASE)/top_finish.odb $(STATUS_OUT)/patch_gates.txt $(STATUS_DIR)/connections.txt \
  flow/metal_eco.tcl $(TOP_COMMON) $(TILE_LEF) $(TILE_LIB) $(STATUS_BASE_READY),$(PNR) $(LIB_FILES) $(MACRO_LIBS)))
$(STATUS_OUT)/status_eco.odb: $(STATUS_OUT)/status_eco.sum
	@mkdir -p $(STATUS_REPORTS)
	STAGE=status_eco INPUT=$(STATUS_BASE)/top_finish.odb OUTPUT=$@ PATCH_GATES=$(STATUS_OUT)/patch_gates.txt \
	  PATCH_CONNECTIONS=$(STATUS_DIR)/connections.txt $(STATUS_LAYOUT_ENV) \
	  $(PNR) $(PNR_LOG) $(STATUS_OUT)/status_eco.log flow/metal_eco.tcl > /dev/null 2>&1 || { tail -30 $(STATUS_OUT)/status_eco.log; exit 1; }
$(STATUS_REPORTS)/metal_eco_nets.txt: $(STATUS_OUT)/status_eco.odb ;

# The finish stage of the tops writes the final database, netlist,
# parasitics and figures; the fill has no gap to close.
$(eval $(call status_sum,status_finish,$(STATUS_OUT)/status_eco.odb flow/top_finish.tcl $(TOP_COMMON) $(TOP_CORNER_INPUTS) $(STATUS_OUT)/synth.v,$(PNR) $(LIB_FILES) $(MACRO_LIBS) $(TOP_CORNERS)))
$(STATUS_OUT)/top_finish.odb: $(STATUS_OUT)/status_finish.sum
	STAGE=top_finish INPUT=$(STATUS_OUT)/status_eco.odb OUTPUT=$@ $(STATUS_LAYOUT_ENV) $(TOP_CORNERS) SYNTH_NETLIST=$(STATUS_OUT)/synth.v \
	  $(PNR) $(PNR_LOG) $(STATUS_OUT)/top_finish.log flow/top_finish.tcl > /dev/null 2>&1 || { tail -30 $(STATUS_OUT)/top_finish.log; exit 1; }
$(STATUS_OUT)/top_finish.def $(STATUS_OUT)/top_finish.v $(STATUS_OUT)/top_finish.spef: $(STATUS_OUT)/top_finish.odb ;

# The fix leaves the scan chains as they are, so their report is the
# base's, which the scan shift check then traces through the fix's netlist.
$(STATUS_REPORTS)/scan_chains.txt: $(STATUS_BASE)/reports/scan_chains.txt $(STATUS_OUT)/top_finish.odb
	@mkdir -p $(@D)
	cp $< $@

# Leakage before the base's recovery and after the fix, one session a
# corner, as for release 1.2's ECO
$(STATUS_REPORTS)/leakage.txt: $(STATUS_OUT)/top_finish.odb $(STATUS_BASE)/top_eco.odb flow/leakage.tcl
	@mkdir -p $(STATUS_REPORTS)
	for corner in SS TT FF; do \
	  for stage in before after; do \
	    input=$$([ $$stage = before ] && echo $(STATUS_BASE)/top_eco.odb || echo $(STATUS_OUT)/top_finish.odb); \
	    LEAKAGE_CORNER=$$corner STAGE=leakage_$$stage INPUT=$$input $(LEAKAGE_ENV) REPORTS=$(STATUS_REPORTS) \
	      $(PNR) $(PNR_LOG) $(STATUS_OUT)/leakage_$${stage}_$$corner.log flow/leakage.tcl > /dev/null 2>&1 || { tail -20 $(STATUS_OUT)/leakage_$${stage}_$$corner.log; exit 1; }; \
	  done; \
	done
	for corner in ss tt ff; do cat $(STATUS_REPORTS)/leakage_before_$$corner.txt $(STATUS_REPORTS)/leakage_after_$$corner.txt; done > $@

# Stream
STATUS_GDS_INPUTS := $(STATUS_OUT)/top_finish.def flow/top_gds.py $(LAYER_MAP) $(GDS_FILES) $(TILE_GDS) $(TOP_LEFS)
$(eval $(call status_sum,status_gds,$(STATUS_GDS_INPUTS),$(PYTHON_EXE)))
$(STATUS_OUT)/status_gds.sum: $(STATUS_OUT)/top_finish.odb
$(STATUS_OUT)/top_final.gds: $(STATUS_OUT)/status_gds.sum
	DESIGN=abt_top DEF=$(STATUS_OUT)/top_finish.def LEF_FILES="$(LEF_FILES) $(TOP_LEFS)" GDS_FILES="$(GDS_FILES)" \
	  BLOCK_GDS_FILES="$(TILE_GDS)" EMPTY_CELLS="fakeram_256x64 fakeram7_128x64" LAYER_MAP=$(LAYER_MAP) OUTPUT=$@ \
	  $(PYTHON_EXE) flow/top_gds.py > $(STATUS_OUT)/top_gds.log 2>&1 || { tail -20 $(STATUS_OUT)/top_gds.log; exit 1; }

# What the fix changed: cells, nets and wires against the base, and the
# masks by GDS layer
$(STATUS_REPORTS)/metal_eco_compare.txt: $(STATUS_OUT)/top_finish.odb flow/metal_compare.py $(STATUS_REPORTS)/metal_eco_nets.txt
	python3 flow/metal_compare.py --base $(STATUS_BASE)/top_finish.def --eco $(STATUS_OUT)/top_finish.def \
	  --rerouted $(STATUS_REPORTS)/metal_eco_nets.txt --report $@
$(STATUS_REPORTS)/metal_eco_masks.txt: $(STATUS_OUT)/top_final.gds flow/gds_masks.py
	$(PYTHON_EXE) flow/gds_masks.py --base $(STATUS_BASE)/top_final.gds --eco $(STATUS_OUT)/top_final.gds \
	  --layer-map $(LAYER_MAP) --metal-only M1-M7 --report $@

# Hand-off views, one corner a session, the abstract with the notch free
STATUS_VIEWS := $(STATUS_OUT)/views
define status_view_stage
$(eval $(call status_sum,top_views_$(1),$(STATUS_OUT)/top_finish.odb $(STATUS_OUT)/top_finish.spef flow/views.tcl flow/open.tcl \
  $(TOP_VIEWS)/abt_top.sdc $(call TILE_VIEW_LIB,$(1)) $(TILE_LEF) tools/tools.mk \
  $(if $(3),$(call abstract_notch_inputs,$(STATUS_OUT)/top_finish.def)),$(PNR) $(2) $(MACRO_LIBS) $(3)))
$(STATUS_VIEWS)/abt_top_$(1).lib $(3) &: $(STATUS_OUT)/top_views_$(1).sum $(TOP_VIEWS)/abt_top.sdc
	@mkdir -p $(STATUS_REPORTS) $$(@D)
	VIEW_CORNER=$(1) LIB_FILES="$(2)" MACRO_LIBS="$(MACRO_LIBS) $(call TILE_VIEW_LIB,$(1))" LEF_FILES="$(LEF_FILES) $(TOP_LEFS)" \
	  SDC_FILES=$(TOP_VIEWS)/abt_top.sdc ABSTRACT=$(3) INPUT=$(STATUS_OUT)/top_finish.odb OUTPUT=$(STATUS_VIEWS)/abt_top_$(1).lib \
	  REPORTS=$(STATUS_REPORTS) $(PNR) $(PNR_LOG) $(STATUS_OUT)/top_views_$(1).log flow/views.tcl > /dev/null 2>&1 || { tail -30 $(STATUS_OUT)/top_views_$(1).log; exit 1; }
	$(if $(3),$(call abstract_notch,$(STATUS_OUT)/top_finish.def,$(3)))
endef
$(eval $(call status_view_stage,ss,$(SLOW_LIBS),$(STATUS_VIEWS)/abt_top.lef))
$(eval $(call status_view_stage,ff,$(FAST_LIBS)))
$(eval $(call status_view_stage,tt,$(TYPICAL_LIBS)))

# Clock latency, skew and pin slew of the fix, every corner and mode, one
# session each
status-clock-report: $(STATUS_OUT)/top_finish.odb
	@mkdir -p $(STATUS_REPORTS)
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    name=$$([ $$mode = func ] && echo clock_$$corner || echo clock_$${mode}_$$corner); \
	    SIGNOFF_MODE=$$mode CLOCK_CORNER=$$corner STAGE=clock_report INPUT=$(STATUS_OUT)/top_finish.odb REPORT=$(STATUS_REPORTS)/$$name.txt \
	      $(LEAKAGE_ENV) REPORTS=$(STATUS_REPORTS) $(PNR) $(PNR_LOG) $(STATUS_OUT)/$$name.log flow/clock_report.tcl > /dev/null 2>&1 \
	      || { tail -20 $(STATUS_OUT)/$$name.log; exit 1; }; \
	  done; \
	done
	@cat $(foreach corner,SS TT FF,$(STATUS_REPORTS)/clock_$(corner).txt $(STATUS_REPORTS)/clock_shift_$(corner).txt)

# Paths through the fix's nets at the slow and fast corners
status-paths: $(STATUS_OUT)/top_finish.odb
	@mkdir -p $(STATUS_REPORTS)
	for mode in func shift; do \
	  STAGE=metal_eco_paths SIGNOFF_MODE=$$mode INPUT=$(STATUS_OUT)/top_finish.odb SPEF=$(STATUS_OUT)/top_finish.spef \
	    REPORT=$(STATUS_REPORTS)/metal_eco_paths_$$mode.txt $(STATUS_LAYOUT_ENV) $(TOP_CORNERS) \
	    $(PNR) $(PNR_LOG) $(STATUS_OUT)/metal_eco_paths_$$mode.log flow/metal_eco_paths.tcl > /dev/null 2>&1 \
	    || { tail -20 $(STATUS_OUT)/metal_eco_paths_$$mode.log; exit 1; }; \
	done
	@cat $(STATUS_REPORTS)/metal_eco_paths_*.txt

status-eco-layout: $(STATUS_OUT)/top_final.gds $(STATUS_REPORTS)/scan_chains.txt
# Pictures: the whole top, and the fix's spares and nets marked
$(STATUS_OUT)/abt_top_routed.png: $(STATUS_OUT)/top_finish.odb flow/top_picture.tcl
	$(if $(LAYOUT_VIEW),,$(error tools/tools.mk defines no LAYOUT_VIEW command))
	LEF_FILES="$(CELL_LEFS_ALL)" DEF=$(STATUS_OUT)/top_finish.def PICTURE_FILE=$@ \
	  $(LAYOUT_VIEW) flow/top_picture.tcl > $(STATUS_OUT)/top_routed_picture.log 2>&1 || { tail -10 $(STATUS_OUT)/top_routed_picture.log; exit 1; }

status-picture: $(STATUS_OUT)/abt_top_routed.png
status-views: $(STATUS_VIEWS)/abt_top.lef $(foreach corner,ss ff tt,$(STATUS_VIEWS)/abt_top_$(corner).lib)
status-compare: $(STATUS_REPORTS)/metal_eco_compare.txt $(STATUS_REPORTS)/metal_eco_masks.txt
	@cat $^

else

status-eco-layout status-compare status-views status-clock-report status-paths status-picture:
	$(MAKE) GRADE=spares LEVEL=abt_top $@

endif

# The picture that runs/ keeps: the islands of abt_top_spares, the spares
# that the fix took and the wires of its nets
runs/36_spares_and_fix.png: $(STATUS_OUT)/top_final.gds $(STATUS_OUT)/top_finish.def flow/spare_picture.py
	$(PYTHON_EXE) flow/spare_picture.py --gds $(STATUS_OUT)/top_final.gds --def $(STATUS_OUT)/top_finish.def \
	  --fix-nets $(STATUS_REPORTS)/metal_eco_nets.txt --used $(STATUS_REPORTS)/metal_eco_spares.txt --out $@

status-runs-picture: runs/36_spares_and_fix.png

# The released base's sums, which the fix's stage checks first. Run once,
# when abt_top_spares is released.
status-base-sums:
	{ echo "# Generated by make status-base-sums: the DEF and GDS of the released abt_top_spares"; \
	  sha256sum $(STATUS_BASE_FILES); } > $(STATUS_BASE_SUMS)

.PHONY: status-runs-picture status-eco-layout status-compare status-picture status-views status-clock-report status-paths status-base-sums

# Checks of the fix, which make checks adds where TOP_BUILD is the fix's
# top: its routed netlist proved equal to the patched RTL, the cells, wires
# and masks against the base, the tile's hand-off files equal to the spare
# tile's, and the spares that the fix took
STATUS_CHECKS := status-equiv status-compare status-tile-unchanged spare-report-used
STATUS_CHECK_SELFTESTS := status-equiv-selftest status-compare-selftest
STATUS_HANDOFF = $(HANDOFF)/release_1.5_metal
STATUS_CHECK_SETTINGS = GRADE=spares TOP_BUILD=$(STATUS_OUT) TOP_RTL="$(STATUS_RTL)" TOP_SIGNOFF_NAME=abt_top_metal_eco \
  TILE_BUILD=build/abt_tile_spares CHECKS_SUFFIX=_metal_eco OUT=build/checks_metal_eco/no_stages HANDOFF_DIR=$(STATUS_HANDOFF)

status-checks:
	@$(MAKE) --no-print-directory $(STATUS_CHECK_SETTINGS) CHECKS_LABEL=status-checks checks

status-equiv: $(STATUS_RTL)
	$(MAKE) --no-print-directory LEVEL=abt_top equiv EQUIV_INPUT=$(STATUS_OUT)/top_finish.odb EQUIV_RTL="$(STATUS_RTL)" \
	  EQUIV_DIR=$(STATUS_OUT)/equiv_rtl $(ECO_EQUIV)

# The proof must fail against release 1.2's RTL, which the fix changes.
status-equiv-selftest: $(ECO_RTL)
	$(MAKE) --no-print-directory LEVEL=abt_top equiv EQUIV_INPUT=$(STATUS_OUT)/top_finish.odb EQUIV_RTL="$(ECO_RTL)" \
	  EQUIV_DIR=$(STATUS_OUT)/equiv_selftest EQUIV_EXPECT=different $(ECO_EQUIV)

# Both comparisons must fail on the base compared with itself, where the
# fix would have changed nothing, and the DEF comparison on a base with one
# cell moved.
STATUS_COMPARE_SELFTEST := $(STATUS_OUT)/compare_selftest
status-compare-selftest: $(STATUS_REPORTS)/metal_eco_nets.txt
	rm -rf $(STATUS_COMPARE_SELFTEST)
	mkdir -p $(STATUS_COMPARE_SELFTEST)
	python3 tests/cases/make_metal_faults.py --def $(STATUS_OUT)/top_finish.def --out $(STATUS_COMPARE_SELFTEST)
	@for case in moved resized; do \
	  if python3 flow/metal_compare.py --base $(STATUS_BASE)/top_finish.def --eco $(STATUS_COMPARE_SELFTEST)/$$case.def \
	      --rerouted $(STATUS_REPORTS)/metal_eco_nets.txt --report $(STATUS_COMPARE_SELFTEST)/$$case.txt > /dev/null 2>&1; then \
	    echo "status-compare-selftest: the DEF comparison passed a fix with a cell $$case"; exit 1; \
	  fi; \
	done
	@if $(PYTHON_EXE) flow/gds_masks.py --base $(STATUS_BASE)/top_final.gds --eco $(STATUS_BASE)/top_final.gds --layer-map $(LAYER_MAP) \
	    --metal-only M1-M7 --report $(STATUS_COMPARE_SELFTEST)/masks_same.txt > /dev/null 2>&1; then \
	  echo "status-compare-selftest: the mask comparison passed a GDS equal to its base"; exit 1; \
	fi
	@if $(PYTHON_EXE) flow/gds_masks.py --base $(STATUS_BASE)/top_final.gds --eco $(STATUS_OUT)/top_final.gds --layer-map $(LAYER_MAP) \
	    --metal-only M1-M1 --report $(STATUS_COMPARE_SELFTEST)/masks_narrow.txt > /dev/null 2>&1; then \
	  echo "status-compare-selftest: the mask comparison passed upper metals that it was told to keep"; exit 1; \
	fi
	@echo "status-compare-selftest: each comparison failed on its faulty input"

# The tile is not changed: its hand-off files must equal the spare tile's.
status-tile-unchanged:
	@test -f $(HANDOFF)/release_1.5/SHA256SUMS -a -f $(STATUS_HANDOFF)/SHA256SUMS || \
	  { echo "status-tile-unchanged: run make handoff first"; exit 1; }
	@grep '\./abt_tile/' $(HANDOFF)/release_1.5/SHA256SUMS > $(STATUS_OUT)/tile_spares.sums
	@grep '\./abt_tile/' $(STATUS_HANDOFF)/SHA256SUMS > $(STATUS_OUT)/tile_metal.sums
	@test -s $(STATUS_OUT)/tile_spares.sums || { echo "status-tile-unchanged: no tile files in release_1.5"; exit 1; }
	@diff $(STATUS_OUT)/tile_spares.sums $(STATUS_OUT)/tile_metal.sums || \
	  { echo "status-tile-unchanged: the fix's tile files differ from abt_tile_spares'"; exit 1; }
	@echo "status-tile-unchanged: $$(wc -l < $(STATUS_OUT)/tile_metal.sums) tile files equal abt_tile_spares'"

# The fix's hand-off folder: its top, and the spare tile's files
handoff-metal:
	$(MAKE) GRADE=spares $(filter-out GRADE=% OUT=%,$(STATUS_CHECK_SETTINGS)) handoff-grade

.PHONY: status-checks status-equiv status-equiv-selftest status-compare-selftest status-tile-unchanged handoff-metal
