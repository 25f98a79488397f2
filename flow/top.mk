# Layout stages of the tops, abt_top and abt_top12
#
# Included at the end of the Makefile, which sets the level's synthesis
# inputs; the stages here add the tile's and the SRAMs' views.

TOP_OUT := build/abt_top$(GRADE_SUFFIX)
TILE_OUT := build/abt_tile$(GRADE_SUFFIX)
TILE_STANDIN := $(TOP_OUT)/tile

# Tile views
# The tile's own abstract replaces the stand-in as soon as the tile flow has
# written it. The stand-in is sized from the planned 51 x 131 um tile.
TILE_LEF := $(firstword $(wildcard $(TILE_OUT)/views/abt_tile.lef) $(TILE_STANDIN)/abt_tile.lef)
TILE_LIB := $(firstword $(wildcard $(TILE_OUT)/views/abt_tile_ss.lib) $(TILE_STANDIN)/abt_tile.lib)
TILE_STANDIN_SIZE := --width 51 --height 131

SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# Each top's planned tile columns, north columns and SRAM columns, which the
# floorplan checks' self-test also takes at any level
TOP_PLAN_abt_top := --columns 11 --north-columns 5 --hub-columns 3
TOP_PLAN_abt_top12 := --columns 9 --north-columns 3 --hub-columns 4

# Notch in the abstracts
# The views session writes obstructions over the whole box. Every top's
# abstract then has them cut to the L, the south part at full width and the
# west part above it, so that the chip can place the dropout generator in
# the notch. The cut reads the notch from the final DEF's placement
# blockage and rewrites the abstract alone. A view stage that writes an
# abstract adds abstract_notch_inputs to its sum and runs abstract_notch
# after the session. Arguments: the top's final DEF, the abstract.
ABSTRACT_NOTCH_SCRIPT := flow/abstract_notch.py
abstract_notch_inputs = $(1) $(ABSTRACT_NOTCH_SCRIPT)
abstract_notch = python3 $(ABSTRACT_NOTCH_SCRIPT) --def $(1) --lef $(2)

ifneq ($(filter $(TOP_LEVELS),$(LEVEL)),)

TOP_LEFS := $(SRAM_LEFS) $(TILE_LEF)
TOP_COMMON := flow/open.tcl $(SDC_FILES) tools/tools.mk tools/cts_options.tcl tools/repair_options.tcl

$(TILE_STANDIN)/abt_tile.lef $(TILE_STANDIN)/abt_tile.lib &: flow/top_tile_placeholder.py
	python3 flow/top_tile_placeholder.py $(TILE_STANDIN_SIZE) --out $(TILE_STANDIN)

# Stages
# As for the tile, a stage redoes when the content of its inputs or its
# command changes: each keeps a sum of them, rewritten only when it differs.
# Arguments: stage, input, script, further inputs, environment.
define top_stage
$(OUT)/$(1).sum: $(2) $(TILE_LEF) $(TILE_LIB) FORCE
	@mkdir -p $$(@D)
	@{ echo '$$(strip $(PNR) $(LIB_FILES) $(MACRO_LIBS) $(5) $(GRADE_SETTINGS))'; sha256sum $(2) $(3) $(TOP_COMMON) $(TILE_LEF) $(TILE_LIB) $(4); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
$(OUT)/$(1).odb: $(OUT)/$(1).sum $(TILE_LEF) $(TILE_LIB)
	@mkdir -p $(REPORTS)
	STAGE=$(1) INPUT=$(2) OUTPUT=$$@ LEF_FILES="$(LEF_FILES) $(TOP_LEFS)" MACRO_LIBS="$(MACRO_LIBS) $(TILE_LIB)" $(5) \
	  $(PNR) $(PNR_LOG) $(OUT)/$(1).log $(3) > /dev/null 2>&1 || { tail -30 $(OUT)/$(1).log; exit 1; }
endef

$(eval $(call top_stage,top_floorplan,$(OUT)/synth.v,flow/top_floorplan.tcl))
$(eval $(call top_stage,top_pdn,$(OUT)/top_floorplan.odb,flow/top_pdn.tcl))
$(eval $(call top_stage,top_scan_swap,$(OUT)/top_pdn.odb,flow/scan_swap.tcl))
$(eval $(call top_stage,top_place,$(OUT)/top_scan_swap.odb,flow/top_place.tcl))
$(eval $(call top_stage,top_scan_stitch,$(OUT)/top_place.odb,flow/top_scan_stitch.tcl))
$(eval $(call top_stage,top_place_detail,$(OUT)/top_scan_stitch.odb,flow/top_place_detail.tcl,$(OUT)/synth.v,SYNTH_NETLIST=$(OUT)/synth.v))
ifneq ($(SPARES),)
$(eval $(call top_stage,top_spares,$(OUT)/top_place_detail.odb,flow/spares.tcl,flow/spare_sites.py))
endif

# Stages from the clock tree on time the slow and the fast corner together,
# each with the tile's view of that corner where the tile flow wrote one.
TILE_LIB_FAST := $(firstword $(wildcard $(TILE_OUT)/views/abt_tile_ff.lib) $(TILE_LIB))
TOP_CORNERS := SLOW_MACRO_LIBS="$(MACRO_LIBS) $(TILE_LIB)" FAST_MACRO_LIBS="$(MACRO_LIBS) $(TILE_LIB_FAST)" RC_RULES=$(RC_RULES)
TOP_CORNER_INPUTS := flow/top_corners.tcl $(TILE_LIB_FAST) $(RC_RULES)

$(eval $(call top_stage,top_cts,$(OUT)/$(if $(SPARES),top_spares,top_place_detail).odb,flow/top_cts.tcl,$(TOP_CORNER_INPUTS),$(TOP_CORNERS)))
$(eval $(call top_stage,top_repair_timing,$(OUT)/top_cts.odb,flow/top_repair_timing.tcl,$(TOP_CORNER_INPUTS),$(TOP_CORNERS)))
$(eval $(call top_stage,top_route_global,$(OUT)/top_repair_timing.odb,flow/top_route_global.tcl,$(TOP_CORNER_INPUTS),$(TOP_CORNERS)))
$(eval $(call top_stage,top_route_detail,$(OUT)/top_route_global.odb,flow/top_route_detail.tcl,$(TOP_CORNER_INPUTS),$(TOP_CORNERS)))
# The scan shift mode's hold comes first, on the same script, so that the
# functional pass can take back the setup that its hold cells cost.
$(eval $(call top_stage,top_eco_shift,$(OUT)/top_route_detail.odb,flow/top_eco.tcl,$(TOP_CORNER_INPUTS),$(TOP_CORNERS) SIGNOFF_MODE=shift))
$(eval $(call top_stage,top_eco,$(OUT)/top_eco_shift.odb,flow/top_eco.tcl,$(TOP_CORNER_INPUTS),$(TOP_CORNERS)))
$(eval $(call top_stage,top_recover,$(OUT)/top_eco.odb,flow/recover.tcl,$(TOP_CORNER_INPUTS),$(TOP_CORNERS)))
$(eval $(call top_stage,top_finish,$(OUT)/$(if $(filter $(LEVEL),$(RECOVER_LEVELS)),top_recover,top_eco).odb,flow/top_finish.tcl,$(TOP_CORNER_INPUTS) $(OUT)/synth.v,$(TOP_CORNERS) SYNTH_NETLIST=$(OUT)/synth.v))

# Stream
# The tiles come from their own GDS. The SRAMs have no layout in the kit and
# stay empty cells, which sign-off takes as black boxes by their LEF pins.
TILE_GDS := $(TILE_OUT)/abt_tile.gds
TOP_GDS_INPUTS := $(OUT)/top_finish.def flow/top_gds.py $(LAYER_MAP) $(GDS_FILES) $(TILE_GDS) $(TOP_LEFS)
# The DEF comes with the finish stage's database.
$(OUT)/top_gds.sum: $(OUT)/top_finish.odb $(TOP_GDS_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ echo '$(PYTHON_EXE)'; sha256sum $(TOP_GDS_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "top_gds: inputs changed"; fi
$(OUT)/top_final.gds: $(OUT)/top_gds.sum
	DESIGN=$(LEVEL) DEF=$(OUT)/top_finish.def LEF_FILES="$(LEF_FILES) $(TOP_LEFS)" GDS_FILES="$(GDS_FILES)" \
	  BLOCK_GDS_FILES="$(TILE_GDS)" EMPTY_CELLS="fakeram_256x64 fakeram7_128x64" LAYER_MAP=$(LAYER_MAP) OUTPUT=$@ \
	  $(PYTHON_EXE) flow/top_gds.py > $(OUT)/top_gds.log 2>&1 || { tail -20 $(OUT)/top_gds.log; exit 1; }

# Hand-off views
# As for the tile, each corner's timing model comes from a session of its
# own, with the tile's view of that corner, and from constraints without the
# driving cells. The abstract comes with the slow corner, with the notch cut
# out of its obstructions.
TOP_VIEWS := $(OUT)/views
TILE_VIEW_LIB = $(TILE_OUT)/views/abt_tile_$(1).lib
$(TOP_VIEWS)/$(LEVEL).sdc: $(SDC_FILES)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $^ > $@

# Arguments: corner, its libraries, the abstract if this session writes it.
define top_view_stage
$(OUT)/top_views_$(1).sum: $(OUT)/top_finish.odb $(TOP_VIEWS)/$(LEVEL).sdc FORCE
	@{ echo '$$(strip $(PNR) $(2) $(MACRO_LIBS) $(3) $(GRADE_SETTINGS))'; sha256sum $(OUT)/top_finish.odb $(OUT)/top_finish.spef flow/views.tcl flow/open.tcl \
	  $(TOP_VIEWS)/$(LEVEL).sdc $(call TILE_VIEW_LIB,$(1)) $(TILE_LEF) tools/tools.mk $(if $(3),$(call abstract_notch_inputs,$(OUT)/top_finish.def)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "top_views_$(1): inputs changed"; fi
$(TOP_VIEWS)/$(LEVEL)_$(1).lib $(3) &: $(OUT)/top_views_$(1).sum $(TOP_VIEWS)/$(LEVEL).sdc
	@mkdir -p $(REPORTS) $$(@D)
	VIEW_CORNER=$(1) LIB_FILES="$(2)" MACRO_LIBS="$(MACRO_LIBS) $(call TILE_VIEW_LIB,$(1))" LEF_FILES="$(LEF_FILES) $(TOP_LEFS)" \
	  SDC_FILES=$(TOP_VIEWS)/$(LEVEL).sdc ABSTRACT=$(3) INPUT=$(OUT)/top_finish.odb OUTPUT=$(TOP_VIEWS)/$(LEVEL)_$(1).lib \
	  $(PNR) $(PNR_LOG) $(OUT)/top_views_$(1).log flow/views.tcl > /dev/null 2>&1 || { tail -30 $(OUT)/top_views_$(1).log; exit 1; }
	$(if $(3),$(call abstract_notch,$(OUT)/top_finish.def,$(3)))
endef
$(eval $(call top_view_stage,ss,$(SLOW_LIBS),$(TOP_VIEWS)/$(LEVEL).lef))
$(eval $(call top_view_stage,ff,$(FAST_LIBS)))
$(eval $(call top_view_stage,tt,$(TYPICAL_LIBS)))

CELL_LEFS_ALL = $(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS)

# Hold buffers by chain and the input ports' hold slack, on the final layout
top-hold-report: $(OUT)/top_finish.odb
	$(TOP_CORNERS) SDC_FILES="$(SDC_FILES)" INPUT=$< REPORT=$(REPORTS)/top_hold_buffers.txt \
	  $(PNR) $(PNR_LOG) $(OUT)/top_hold_report.log flow/top_hold_report.tcl > /dev/null 2>&1 || { tail -20 $(OUT)/top_hold_report.log; exit 1; }
	@cat $(REPORTS)/top_hold_buffers.txt

# Broadcast into each tile at SS, on the final layout
top-broadcast-report: $(OUT)/top_finish.odb
	$(TOP_CORNERS) SDC_FILES="$(SDC_FILES)" INPUT=$< REPORT=$(REPORTS)/top_broadcast.txt \
	  $(PNR) $(PNR_LOG) $(OUT)/top_broadcast_report.log flow/top_broadcast_report.tcl > /dev/null 2>&1 || { tail -20 $(OUT)/top_broadcast_report.log; exit 1; }
	@cat $(REPORTS)/top_broadcast.txt

top-check: $(OUT)/top_place_detail.odb
	python3 flow/check_top_floorplan.py --def $(OUT)/top_place_detail.def --lef $(TOP_LEFS) $(CELL_LEFS) $(TOP_PLAN_$(LEVEL))

# The picture needs the layout viewer command of tools/tools.mk.
$(OUT)/$(LEVEL)_placed.png: $(OUT)/top_place_detail.odb flow/top_picture.tcl
	$(if $(LAYOUT_VIEW),,$(error tools/tools.mk defines no LAYOUT_VIEW command))
	LEF_FILES="$(CELL_LEFS_ALL)" DEF=$(OUT)/top_place_detail.def PICTURE_FILE=$@ \
	  $(LAYOUT_VIEW) flow/top_picture.tcl > $(OUT)/top_picture.log 2>&1 || { tail -10 $(OUT)/top_picture.log; exit 1; }

$(OUT)/$(LEVEL)_routed.png: $(OUT)/top_finish.odb flow/top_picture.tcl
	$(if $(LAYOUT_VIEW),,$(error tools/tools.mk defines no LAYOUT_VIEW command))
	LEF_FILES="$(CELL_LEFS_ALL)" DEF=$(OUT)/top_finish.def PICTURE_FILE=$@ \
	  $(LAYOUT_VIEW) flow/top_picture.tcl > $(OUT)/top_routed_picture.log 2>&1 || { tail -10 $(OUT)/top_routed_picture.log; exit 1; }

# The small picture that runs/ keeps, one pixel a micron
runs/$(LEVEL)$(GRADE_SUFFIX)_routed.png: $(OUT)/top_finish.odb flow/top_picture.tcl
	$(if $(LAYOUT_VIEW),,$(error tools/tools.mk defines no LAYOUT_VIEW command))
	LEF_FILES="$(CELL_LEFS_ALL)" DEF=$(OUT)/top_finish.def PICTURE_FILE=$@ PICTURE_RESOLUTION=1.0 \
	  $(LAYOUT_VIEW) flow/top_picture.tcl > $(OUT)/top_runs_picture.log 2>&1 || { tail -10 $(OUT)/top_runs_picture.log; exit 1; }

top-runs-picture: runs/$(LEVEL)$(GRADE_SUFFIX)_routed.png
top-synth: $(OUT)/synth.v
top-floorplan: $(OUT)/top_floorplan.odb
top-pdn: $(OUT)/top_pdn.odb
top-spares: $(OUT)/top_spares.odb
top-place: $(OUT)/top_place_detail.odb
top-picture: $(OUT)/$(LEVEL)_placed.png
top-cts: $(OUT)/top_cts.odb
top-repair-timing: $(OUT)/top_repair_timing.odb
top-route-global: $(OUT)/top_route_global.odb
top-route-detail: $(OUT)/top_route_detail.odb
top-eco: $(OUT)/top_eco.odb
top-recover: $(OUT)/top_recover.odb
top-finish: $(OUT)/top_finish.odb
top-gds: $(OUT)/top_final.gds
top-routed-picture: $(OUT)/$(LEVEL)_routed.png
top-views: $(TOP_VIEWS)/$(LEVEL).lef $(foreach corner,ss ff tt,$(TOP_VIEWS)/$(LEVEL)_$(corner).lib)

else

top-synth top-floorplan top-pdn top-spares top-place top-check top-picture top-runs-picture top-cts top-repair-timing top-route-global \
  top-route-detail top-eco top-recover top-finish top-gds top-routed-picture top-views top-hold-report top-broadcast-report:
	$(MAKE) LEVEL=abt_top $@

endif

# The same stages of the 12-tile derivative: make top12-place and so on
top12-%:
	$(MAKE) LEVEL=abt_top12 top-$*

.PHONY: top-synth top-floorplan top-pdn top-spares top-place top-check top-picture top-cts top-repair-timing top-route-global \
  top-route-detail top-eco top-recover top-finish top-gds top-routed-picture top-views
