# kentledge-abt build

include tools/tools.mk

LEVEL ?= abt_tile

# Speed grades and the spare cell build
# GRADE names a build of the released function beside releases 1.1 and 1.2:
# a speed grade (1200), or release 1.5's build with spare cells (spares). It
# builds from the same scripts and constraints into folders of its own
# (build/abt_tile_1200, build/abt_top_spares and so on), with the core period
# the constraints' one parameter, CLK_PERIOD in ps. Left empty, make builds
# releases 1.1 and 1.2 at 889 ps.
GRADE ?=
GRADE_PERIOD_1200 := 833
GRADE_PERIOD_spares := 889
# The builds that place islands of spare cells (flow/spares.tcl)
SPARE_GRADES := spares
SPARES := $(filter $(GRADE),$(SPARE_GRADES))
ifneq ($(GRADE),)
CLK_PERIOD := $(GRADE_PERIOD_$(GRADE))
$(if $(CLK_PERIOD),,$(error GRADE=$(GRADE) names no speed grade))
export CLK_PERIOD
endif
# The grade's clock trees take the super-low threshold buffers. Its settings
# join the sums of its stages.
GRADE_CLOCK_BUFFER_VT_1200 := SL
# The grade's tile keeps the released tile's outline (a die of 39.906 x
# 104.490 um, with four rows between core and die), which the tile's
# floorplan would otherwise size from the synthesized area.
GRADE_TILE_CORE_AREA := 1.08 1.08 38.826 103.41
# The outline reaches the tile's stages alone, also where a make of another
# level started this one.
ifneq ($(GRADE),)
export CLOCK_BUFFER_VT := $(GRADE_CLOCK_BUFFER_VT_$(GRADE))
ifeq ($(LEVEL),abt_tile)
export CORE_AREA := $(GRADE_TILE_CORE_AREA)
GRADE_OUTLINE := CORE_AREA=$(CORE_AREA)
endif
GRADE_SETTINGS := CLK_PERIOD=$(CLK_PERIOD) CLOCK_BUFFER_VT=$(CLOCK_BUFFER_VT) $(GRADE_OUTLINE)
endif
ifneq ($(LEVEL),abt_tile)
unexport CORE_AREA
endif
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
OUT := build/$(LEVEL)$(GRADE_SUFFIX)

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# The speed grades also take the super-low threshold cells, within the
# specification's cap of a quarter of the cells.
GRADE_EXTRA_VT_1200 := SLVT
VT_FLAVOURS := RVT LVT $(GRADE_EXTRA_VT_$(GRADE))
LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
corner_libs = $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(LIB_GROUPS),\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))
SLOW_LIBS := $(call corner_libs,SS)
# The kit ships the FF view of the RVT simple cells twice, under two dates,
# and the same library read twice would define each cell twice.
FAST_LIBS := $(filter-out %_250407.lib.gz,$(call corner_libs,FF))
TYPICAL_LIBS := $(call corner_libs,TT)
GDS_FILES := $(foreach vt,$(patsubst %VT,%,$(VT_FLAVOURS)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(patsubst %VT,%,$(VT_FLAVOURS)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# DFFHQx4 has no scan twin, and the scan flops come in at layout only.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF*

# Levels
design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

TILE_UNITS := abt_tile abt_lane abt_fp32_sub abt_exp2 abt_exp2_table abt_mul_bf16 abt_clock_gate
ifndef abt_tile_RTL
abt_tile_RTL := $(or $(call design_files,abt_tile),$(foreach unit,$(TILE_UNITS),rtl/$(unit).sv))
endif
abt_tile_SDC := sdc/abt_tile.sdc
abt_tile_BLACKBOXES :=
abt_tile_MACRO_LIBS :=

TOP_UNITS := abt_top abt_score_in abt_mask_store abt_stat_store abt_grad_out abt_ring_node \
  abt_sram_256x64 abt_sram_128x64 abt_clock_gate abt_sync abt_reset_sync abt_tile
MEMORIES := fakeram_256x64 fakeram7_128x64
ifndef abt_top_RTL
abt_top_RTL := $(or $(call design_files,abt_top),$(foreach unit,$(TOP_UNITS),rtl/$(unit).sv))
# A speed grade has release 1.2's function: the sources that the keep_all
# ECO patches into a copy (eco/keep_all.mk).
ifneq ($(GRADE),)
abt_top_RTL := $(foreach unit,$(TOP_UNITS),build/abt_top_eco/src/rtl/$(unit).sv)
endif
endif
abt_top_SDC := sdc/abt_top.sdc
abt_top_BLACKBOXES := abt_tile
abt_top_MACRO_LIBS := $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

# The 12-tile derivative: release 1.2's sources with the keep_all patches and
# its own, in a copy (derivatives/abt_top12.mk), around release 1.2's tile
TOP12_SRC := build/abt_top12/src
abt_top12_RTL := $(foreach unit,$(TOP_UNITS),$(TOP12_SRC)/rtl/$(unit).sv)
abt_top12_SDC := $(abt_top_SDC)
abt_top12_BLACKBOXES := $(abt_top_BLACKBOXES)
abt_top12_MACRO_LIBS := $(abt_top_MACRO_LIBS)
ifeq ($(LEVEL)$(if $(GRADE),_grade),abt_top12_grade)
$(error the 12-tile derivative has no speed grade)
endif

# Levels that stand around the tiles
TOP_LEVELS := abt_top abt_top12

RTL_FILES = $($(LEVEL)_RTL)
SDC_FILES = $($(LEVEL)_SDC)

export DESIGN := $(LEVEL)
export PLATFORM_DIR THREADS TECH_LEF VT_FLAVOURS
export LIB_FILES := $(SLOW_LIBS)
export SLOW_LIB_FILES := $(SLOW_LIBS)
export FAST_LIB_FILES := $(FAST_LIBS)
export RC_RULES
export LEF_FILES := $(TECH_LEF) $(CELL_LEFS)
export DONT_USE_CELLS
export SDC_FILES
export RTL_FILES
export BLACKBOXES = $($(LEVEL)_BLACKBOXES)
export MACRO_LIBS = $($(LEVEL)_MACRO_LIBS)
export REPORTS = $(OUT)/reports

# Stages redo when the content of their inputs changes. Each stage keeps a
# sum of its inputs and its command, rewritten only when it differs, and its
# output depends on that file alone.
define inputs_sum
$(OUT)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$$(strip $(3) $(GRADE_SETTINGS))'; sha256sum $(2) $(4); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FLOW_COMMON := flow/open.tcl $(SDC_FILES) tools/tools.mk tools/cts_options.tcl

$(eval $(call inputs_sum,synth,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH) $(LIB_FILES) $(DONT_USE_CELLS) $(BLACKBOXES) $(MACRO_LIBS)))
$(OUT)/synth.v: $(OUT)/synth.sum
	@mkdir -p $(REPORTS)
	NETLIST=$@ $(SYNTH) > $(OUT)/synth.log 2>&1 || { tail -20 $(OUT)/synth.log; exit 1; }

# Arguments: stage, input, further inputs, further libraries.
define pnr_stage
$(eval $(call inputs_sum,$(1),$(2) flow/$(1).tcl $(FLOW_COMMON) $(3),$(PNR) $(LIB_FILES) $(4)))
$(OUT)/$(1).odb: $(OUT)/$(1).sum
	@mkdir -p $(REPORTS)
	STAGE=$(1) INPUT=$(2) OUTPUT=$$@ $(PNR) $(PNR_LOG) $(OUT)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || { tail -30 $(OUT)/$(1).log; exit 1; }
endef

$(eval $(call pnr_stage,floorplan,$(OUT)/synth.v))
$(eval $(call pnr_stage,grid,$(OUT)/floorplan.odb))
$(eval $(call pnr_stage,scan_swap,$(OUT)/grid.odb))
$(eval $(call pnr_stage,place_global,$(OUT)/scan_swap.odb))
$(eval $(call pnr_stage,scan_stitch,$(OUT)/place_global.odb))
$(eval $(call pnr_stage,place_detail,$(OUT)/scan_stitch.odb))
# The spare cell build places its islands in the sites that the legal
# placement leaves free.
ifneq ($(SPARES),)
$(eval $(call pnr_stage,spares,$(OUT)/place_detail.odb,flow/spare_sites.py))
endif

# Stages from the clock tree on time the slow and the fast corner together.
CORNER_INPUTS := flow/corners.tcl $(RC_RULES)
$(eval $(call pnr_stage,cts,$(OUT)/$(if $(SPARES),spares,place_detail).odb,$(CORNER_INPUTS),$(FAST_LIBS)))
$(eval $(call pnr_stage,repair_timing,$(OUT)/cts.odb,$(CORNER_INPUTS),$(FAST_LIBS)))
$(eval $(call pnr_stage,route_global,$(OUT)/repair_timing.odb,$(CORNER_INPUTS),$(FAST_LIBS)))
$(eval $(call pnr_stage,route_detail,$(OUT)/route_global.odb,$(CORNER_INPUTS),$(FAST_LIBS)))
$(eval $(call pnr_stage,eco,$(OUT)/route_detail.odb,$(CORNER_INPUTS),$(FAST_LIBS)))
# Leakage recovery: LVT cells go to their RVT twins wherever setup allows,
# on the routed wires, at the levels named here.
RECOVER_LEVELS ?= abt_tile abt_top abt_top12
$(eval $(call pnr_stage,recover,$(OUT)/eco.odb,$(CORNER_INPUTS),$(FAST_LIBS)))
$(eval $(call pnr_stage,finish,$(OUT)/$(if $(filter $(LEVEL),$(RECOVER_LEVELS)),recover,eco).odb,$(CORNER_INPUTS),$(FAST_LIBS)))

# Each stage writes its DEF and parasitics beside its database.
$(OUT)/%.def $(OUT)/%.spef: $(OUT)/%.odb ;

# Stream
PYTHON_EXE ?= python3
$(eval $(call inputs_sum,gds,$(OUT)/finish.def flow/gds.py $(LAYER_MAP) $(GDS_FILES),$(PYTHON_EXE)))
# The DEF comes with the finish stage's database.
$(OUT)/gds.sum: $(OUT)/finish.odb
$(OUT)/$(LEVEL).gds: $(OUT)/gds.sum
	DESIGN=$(LEVEL) DEF=$(OUT)/finish.def LEF_FILES="$(LEF_FILES)" GDS_FILES="$(GDS_FILES)" \
	  LAYER_MAP=$(LAYER_MAP) OUTPUT=$@ $(PYTHON_EXE) flow/gds.py > $(OUT)/gds.log 2>&1 || { tail -20 $(OUT)/gds.log; exit 1; }

# Views
# Each corner's timing model is written in a session of its own, from
# constraints without the driving cells, which write_timing_model would count
# into every arc. The abstract comes with the slow corner.
VIEWS := $(OUT)/views
ifeq ($(filter $(TOP_LEVELS),$(LEVEL)),)
$(VIEWS)/$(LEVEL).sdc: $(SDC_FILES)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $^ > $@
endif

# Arguments: corner, its libraries, the abstract if this session writes it.
define view_stage
$(eval $(call inputs_sum,views_$(1),$(OUT)/finish.odb flow/views.tcl $(VIEWS)/$(LEVEL).sdc flow/open.tcl tools/tools.mk,$(PNR) $(2) $(3)))
$(VIEWS)/$(LEVEL)_$(1).lib $(3) &: $(OUT)/views_$(1).sum
	@mkdir -p $(REPORTS) $$(@D)
	VIEW_CORNER=$(1) LIB_FILES="$(2)" SDC_FILES=$(VIEWS)/$(LEVEL).sdc ABSTRACT=$(3) INPUT=$(OUT)/finish.odb OUTPUT=$(VIEWS)/$(LEVEL)_$(1).lib \
	  $(PNR) $(PNR_LOG) $(OUT)/views_$(1).log flow/views.tcl > /dev/null 2>&1 || { tail -30 $(OUT)/views_$(1).log; exit 1; }
endef
# The top's views also need the tile's views and the SRAMs' (flow/top.mk).
ifeq ($(filter $(TOP_LEVELS),$(LEVEL)),)
$(eval $(call view_stage,ss,$(SLOW_LIBS),$(VIEWS)/$(LEVEL).lef))
$(eval $(call view_stage,ff,$(FAST_LIBS)))
$(eval $(call view_stage,tt,$(TYPICAL_LIBS)))
endif

# Leakage
# One session a corner, before and after the recovery. The tile's timing
# views hold no leakage, so the top's figures leave the tiles out.
LEAKAGE_BEFORE := $(if $(filter $(TOP_LEVELS),$(LEVEL)),$(OUT)/top_eco.odb,$(OUT)/eco.odb)
LEAKAGE_AFTER := $(if $(filter $(TOP_LEVELS),$(LEVEL)),$(OUT)/top_finish.odb,$(OUT)/finish.odb)
LEAKAGE_ENV = $(if $(filter $(TOP_LEVELS),$(LEVEL)),LEF_FILES="$(LEF_FILES) $(TOP_LEFS)" MACRO_LIBS="$(MACRO_LIBS) $(TILE_LIB)")
$(eval $(call inputs_sum,leakage,$(LEAKAGE_BEFORE) $(LEAKAGE_AFTER) flow/leakage.tcl flow/open.tcl tools/tools.mk,$(PNR)))
$(REPORTS)/leakage.txt: $(OUT)/leakage.sum
	@mkdir -p $(REPORTS)
	for corner in SS TT FF; do \
	  for stage in before after; do \
	    input=$$([ $$stage = before ] && echo $(LEAKAGE_BEFORE) || echo $(LEAKAGE_AFTER)); \
	    LEAKAGE_CORNER=$$corner STAGE=leakage_$$stage INPUT=$$input $(LEAKAGE_ENV) \
	      $(PNR) $(PNR_LOG) $(OUT)/leakage_$${stage}_$$corner.log flow/leakage.tcl > /dev/null 2>&1 || { tail -20 $(OUT)/leakage_$${stage}_$$corner.log; exit 1; }; \
	  done; \
	done
	for corner in ss tt ff; do cat $(REPORTS)/leakage_before_$$corner.txt $(REPORTS)/leakage_after_$$corner.txt; done > $@

leakage: $(REPORTS)/leakage.txt
	@cat $<

# Clock trees
# Latency and skew of each sink group, one session a corner, on the final
# database.
clock-report: $(LEAKAGE_AFTER)
	@mkdir -p $(REPORTS)
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    name=$$([ $$mode = func ] && echo clock_$$corner || echo clock_$${mode}_$$corner); \
	    SIGNOFF_MODE=$$mode CLOCK_CORNER=$$corner STAGE=clock_report INPUT=$(LEAKAGE_AFTER) REPORT=$(REPORTS)/$$name.txt $(LEAKAGE_ENV) \
	      $(PNR) $(PNR_LOG) $(OUT)/$$name.log flow/clock_report.tcl > /dev/null 2>&1 || { tail -20 $(OUT)/$$name.log; exit 1; }; \
	  done; \
	done
	@cat $(foreach corner,SS TT FF,$(REPORTS)/clock_$(corner).txt) $(foreach corner,SS TT FF,$(REPORTS)/clock_shift_$(corner).txt)

# Picture
$(OUT)/$(LEVEL).png: $(OUT)/finish.odb flow/picture.tcl
	$(if $(LAYOUT_VIEW),,$(error tools/tools.mk defines no LAYOUT_VIEW command))
	LEF_FILES="$(LEF_FILES)" DEF=$(OUT)/finish.def PICTURE_FILE=$@ \
	  $(LAYOUT_VIEW) flow/picture.tcl > $(OUT)/picture.log 2>&1 || { tail -10 $(OUT)/picture.log; exit 1; }

# The small picture that runs/ keeps, five pixels a micron
runs/$(LEVEL).png: $(OUT)/finish.odb flow/picture.tcl
	$(if $(LAYOUT_VIEW),,$(error tools/tools.mk defines no LAYOUT_VIEW command))
	LEF_FILES="$(LEF_FILES)" DEF=$(OUT)/finish.def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.2 \
	  $(LAYOUT_VIEW) flow/picture.tcl > $(OUT)/runs_picture.log 2>&1 || { tail -10 $(OUT)/runs_picture.log; exit 1; }

runs-picture: runs/$(LEVEL).png

# Checks
check-floorplan: $(OUT)/place_detail.odb
	python3 flow/check_floorplan.py --level $(LEVEL) --def $(OUT)/place_detail.def --lef $(TECH_LEF) $(CELL_LEFS)

early: $(OUT)/place_detail.odb
	signoff run signoff/$(LEVEL).toml --early $(OUT)/place_detail.def

# A speed grade's design description: the released one with the grade's
# period on clk, which every bench run then takes
ifneq ($(GRADE),)
GRADE_DESIGN_SOURCE = $(if $(filter abt_top,$(LEVEL)),build/abt_top_eco/design.json,designs/$(LEVEL).json)
$(OUT)/design.json: $(GRADE_DESIGN_SOURCE) flow/grade_design.py
	python3 flow/grade_design.py --design $(GRADE_DESIGN_SOURCE) --period-ps $(CLK_PERIOD) --out $@

grade-design: $(OUT)/design.json
endif

# Generic stage names for the current level
synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
grid: $(OUT)/grid.odb
scan-swap: $(OUT)/scan_swap.odb
place-global: $(OUT)/place_global.odb
scan-stitch: $(OUT)/scan_stitch.odb
spares: $(OUT)/spares.odb
place: $(OUT)/place_detail.odb
cts: $(OUT)/cts.odb
repair-timing: $(OUT)/repair_timing.odb
route-global: $(OUT)/route_global.odb
route-detail: $(OUT)/route_detail.odb
eco: $(OUT)/eco.odb
recover: $(OUT)/recover.odb
finish: $(OUT)/finish.odb
gds: $(OUT)/$(LEVEL).gds
views: $(VIEWS)/$(LEVEL).lef $(foreach corner,ss ff tt,$(VIEWS)/$(LEVEL)_$(corner).lib)
picture: $(OUT)/$(LEVEL).png

tile-%:
	$(MAKE) LEVEL=abt_tile $*

# Sign-off
# Every level from the committed sources to GDS, then the sign-off command on
# each, the tiles first because the tops' levels check reads their verdicts.
# The two grades' runs of a level go side by side. The top's bump plan,
# which the finish stage writes, is the feed of the sign-off's IR analysis.
# The configuration includes a committed copy, so that the runs before
# routing can read it too, and a stale copy stops here.
# Each top cell has its copy, signoff/CELL.bumps.toml, which the grade's top
# shares with release 1.2's.
BUMP_PLAN = $(TOP_BUILD)/reports/top_bumps.toml
BUMP_SOURCES = signoff/$(TOP_DESIGN).bumps.toml
bump_sources_text = { echo '\# Generated by flow/top_finish.tcl, the bump plan of the top; make bump-sources copies it here.'; cat $(BUMP_PLAN); }

bump-sources:
	$(top_design_known)$(bump_sources_text) > $(BUMP_SOURCES)

check-bump-sources:
	$(top_design_known)@$(bump_sources_text) | cmp -s - $(BUMP_SOURCES) || \
	  { echo "$(BUMP_SOURCES) differs from the bump plan in $(BUMP_PLAN): run make bump-sources"; exit 1; }

# Release 1.2's top is release 1.1's routed top with the keep_all ECO, which
# make builds from the frozen one (eco/keep_all.mk). The speed grade and the
# spare cell build of release 1.5 build with GRADE set, the 12-tile
# derivative at its own level around release 1.2's tile, and release 1.5's
# metal fix on the spare top's routed database (eco/status_clear.mk). After
# the tile, the four builds go side by side, each on its pinned thread
# count. The project's own checks follow for each, and every step runs even
# after a failure, so that one run lists all that is open. The tops' runs go
# three at a time at most: five side by side took 30 GB, and the kernel
# stopped two of their tools for memory.
GRADES := 1200 spares
TILE_SIDE_JOBS ?= 5
TOP_SIDE_JOBS ?= 5
SIGNOFF_TILES := abt_tile $(addprefix abt_tile_,$(GRADES))
SIGNOFF_TOPS := abt_top_eco $(addprefix abt_top_,$(GRADES)) abt_top12 abt_top_metal_eco
SIGNOFF_BUILDS := release $(addprefix grade-,$(GRADES)) derivative
signoff:
	$(MAKE) LEVEL=abt_tile gds views picture
	@mkdir -p build/signoff
	@pids=""; \
	  for build in $(SIGNOFF_BUILDS); do \
	    $(MAKE) --no-print-directory signoff-build-$$build > build/signoff/build_$$build.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  failed=""; \
	  for pid in $$pids; do wait $$pid || failed=1; done; \
	  for build in $(SIGNOFF_BUILDS); do cat build/signoff/build_$$build.log; done; \
	  if [ -n "$$failed" ]; then echo "make signoff: a build failed"; exit 1; fi
	$(MAKE) handoff
	$(MAKE) check-bump-sources
	for grade in $(GRADES); do $(MAKE) GRADE=$$grade check-bump-sources || exit 1; done
	$(MAKE) top12-check-bump-sources
	@failed=""; \
	  for group in tiles tops_1 tops_2; do \
	    case $$group in \
	      tiles) names="$(SIGNOFF_TILES)"; jobs=$(TILE_SIDE_JOBS) ;; \
	      tops_1) names="$(wordlist 1,3,$(SIGNOFF_TOPS))"; jobs=$(TOP_SIDE_JOBS) ;; \
	      tops_2) names="$(wordlist 4,9,$(SIGNOFF_TOPS))"; jobs=$(TOP_SIDE_JOBS) ;; \
	    esac; \
	    for name in $$names; do \
	      signoff run signoff/$$name.toml -j $$jobs > build/signoff/$$name.log 2>&1 & \
	    done; \
	    wait; \
	    for name in $$names; do \
	      cat build/signoff/$$name.log; \
	      tail -n 1 build/signoff/$$name.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$name"; \
	    done; \
	  done; \
	  $(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	  for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory GRADE=$$grade checks || failed="$$failed checks-$$grade"; \
	  done; \
	  $(MAKE) --no-print-directory top12-checks || failed="$$failed top12-checks"; \
	  $(MAKE) --no-print-directory status-checks || failed="$$failed status-checks"; \
	  if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	  echo "make signoff: every level and the project's checks passed"

# The builds that make signoff runs side by side
signoff-build-release:
	$(MAKE) top-gds eco-gds eco-picture

signoff-build-grade-%:
	$(MAKE) GRADE=$* LEVEL=abt_tile gds views picture grade-design
	$(MAKE) GRADE=$* LEVEL=abt_top top-gds top-views top-routed-picture grade-design
	$(if $(filter $*,$(SPARE_GRADES)),$(MAKE) status-eco-layout status-views status-picture)

signoff-build-derivative:
	$(MAKE) LEVEL=abt_top12 top-gds top-views top-routed-picture leakage

# Top build of the checks and the hand-off
# The release's top is the ECO's, built into a folder of its own with its own
# RTL copy and sign-off run. Setting these three on the command line points
# the checks and the hand-off at another top, such as release 1.1's frozen
# one (TOP_BUILD=build/abt_top TOP_RTL="$(abt_top_RTL)" TOP_SIGNOFF_NAME=abt_top).
# With GRADE set, the checks and the hand-off take the grade's tile and top.
ifneq ($(GRADE),)
TOP_BUILD ?= build/abt_top$(GRADE_SUFFIX)
TOP_RTL ?= $(abt_top_RTL)
TOP_SIGNOFF_NAME ?= abt_top$(GRADE_SUFFIX)
endif
TOP_BUILD ?= build/abt_top_eco
TOP_RTL ?= $(ECO_RTL)
TOP_SIGNOFF_NAME ?= abt_top_eco
TILE_BUILD ?= build/abt_tile$(GRADE_SUFFIX)
TILE_SIGNOFF_NAME ?= abt_tile$(GRADE_SUFFIX)

# The top's cell, as its routed DEF names it. The checks take the top's name
# and its tile placements from the design, so that they serve the 16-tile
# top and a derivative alike. A check that needs the name fails where the
# DEF is missing.
TOP_DEF = $(TOP_BUILD)/top_finish.def
def_design = $(shell sed -n '/^DESIGN /{s/^DESIGN \([^ ;]*\).*/\1/p;q}' $(1) 2>/dev/null)
TOP_DESIGN := $(call def_design,$(TOP_DEF))
top_design_known = $(if $(TOP_DESIGN),,$(error $(TOP_DEF) names no design, so the top's checks cannot run))

# Each check writes into its own folder, build/CHECK with this suffix: the
# grade's, or another one given for another top.
CHECKS_SUFFIX ?= $(GRADE_SUFFIX)

# The project's own checks on the routed levels, then the self-tests that
# show each of them failing on a bad input. The ECO's top and the 12-tile
# derivative add their own.
# The spare cell build adds the spare report and the proofs of its routed
# netlists, and the metal fix its own.
SPARE_CHECKS = $(if $(filter $(STATUS_OUT),$(TOP_BUILD)),$(STATUS_CHECKS),$(if $(SPARES),spare-report spare-equiv-tile spare-equiv-top))
SPARE_CHECK_SELFTESTS = $(if $(filter $(STATUS_OUT),$(TOP_BUILD)),$(STATUS_CHECK_SELFTESTS),$(if $(SPARES),spare-report-selftest))
CHECKS = scan-shift reset-x flat-timing vt-shares sdc-views footprint notch-free $(if $(filter $(ECO_OUT),$(TOP_BUILD)),$(ECO_CHECKS)) \
  $(if $(filter $(TOP12_OUT),$(TOP_BUILD)),$(TOP12_CHECKS)) $(SPARE_CHECKS)
CHECK_SELFTESTS = scan-shift-selftest reset-x-selftest flat-timing-selftest vt-shares-selftest floorplan-selftest \
  sdc-views-selftest footprint-selftest notch-free-selftest $(if $(filter $(ECO_OUT),$(TOP_BUILD)),$(ECO_CHECK_SELFTESTS)) \
  $(if $(filter $(TOP12_OUT),$(TOP_BUILD)),$(TOP12_CHECK_SELFTESTS)) $(SPARE_CHECK_SELFTESTS)
# The spare build's routed netlists against release 1.2's RTL, with the
# spares present
spare-equiv-tile:
	$(MAKE) --no-print-directory GRADE=spares LEVEL=abt_tile equiv EQUIV_INPUT=build/abt_tile_spares/finish.odb \
	  EQUIV_DIR=build/abt_tile_spares/equiv_routed

spare-equiv-top:
	$(MAKE) --no-print-directory GRADE=spares LEVEL=abt_top equiv EQUIV_INPUT=build/abt_top_spares/top_finish.odb \
	  EQUIV_DIR=build/abt_top_spares/equiv_routed $(ECO_EQUIV)

CHECKS_LABEL ?= checks
checks:
	@failed=""; \
	  for check in $(CHECKS) $(CHECK_SELFTESTS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "$(CHECKS_LABEL): failed:$$failed"; exit 1; fi; \
	  echo "$(CHECKS_LABEL): $(words $(CHECKS)) checks and $(words $(CHECK_SELFTESTS)) self-tests passed"

# Hand-off
# GDS, abstract, Liberty per corner, netlist, parasitics and constraints of
# both levels, with the Vt report, copied into one folder a grade with their
# sums: release_1.2 for the released block and grade_1200 for the speed
# grade, then abt_top12 for the 12-tile derivative (derivatives/abt_top12.mk).
# The top's files are asked for by name in its build folder, so make builds
# them only where that folder is the top flow's own.
HANDOFF := build/handoff
HANDOFF_NAME_spares := release_1.5
HANDOFF_DIR = $(HANDOFF)/$(if $(GRADE),$(or $(HANDOFF_NAME_$(GRADE)),grade_$(GRADE)),release_1.2)
TOP_HANDOFF_BUILT = $(TOP_BUILD)/top_final.gds $(TOP_BUILD)/views/abt_top.lef $(foreach corner,ss ff tt,$(TOP_BUILD)/views/abt_top_$(corner).lib)
handoff:
	@rm -rf $(HANDOFF)
	$(MAKE) handoff-grade
	for grade in $(GRADES); do $(MAKE) GRADE=$$grade handoff-grade || exit 1; done
	$(MAKE) handoff-top12
	$(MAKE) handoff-metal
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"

handoff-grade:
	$(MAKE) LEVEL=abt_tile gds views
	$(MAKE) LEVEL=abt_top $(TOP_HANDOFF_BUILT)
	$(MAKE) vt-shares sdc-views-files
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/abt_tile $(HANDOFF_DIR)/abt_top
	cp $(TILE_BUILD)/abt_tile.gds $(TILE_BUILD)/views/abt_tile.lef $(TILE_BUILD)/views/abt_tile_*.lib $(HANDOFF_DIR)/abt_tile/
	cp $(TILE_BUILD)/finish.v $(HANDOFF_DIR)/abt_tile/abt_tile.v
	cp $(TILE_BUILD)/finish.spef $(HANDOFF_DIR)/abt_tile/abt_tile.spef
	cp $(SDC_VIEWS_OUT)/abt_tile_func.sdc $(SDC_VIEWS_OUT)/abt_tile_shift.sdc $(HANDOFF_DIR)/abt_tile/
	cp $(TOP_BUILD)/top_final.gds $(HANDOFF_DIR)/abt_top/abt_top.gds
	cp $(TOP_BUILD)/views/abt_top.lef $(TOP_BUILD)/views/abt_top_*.lib $(HANDOFF_DIR)/abt_top/
	cp $(TOP_BUILD)/top_finish.v $(HANDOFF_DIR)/abt_top/abt_top.v
	cp $(TOP_BUILD)/top_finish.spef $(HANDOFF_DIR)/abt_top/abt_top.spef
	cp $(SDC_VIEWS_OUT)/abt_top_func.sdc $(SDC_VIEWS_OUT)/abt_top_shift.sdc $(HANDOFF_DIR)/abt_top/
	cp $(VT_REPORT) $(HANDOFF_DIR)/vt_report.txt
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR)"

tool-versions:
	@$(TOOL_VERSIONS)

FORCE:

.PHONY: FORCE spare-equiv-tile spare-equiv-top signoff signoff-build-release signoff-build-derivative checks handoff handoff-grade grade-design leakage recover clock-report runs-picture bump-sources check-bump-sources synth floorplan grid scan-swap place-global scan-stitch place cts repair-timing route-global \
  route-detail eco finish gds views picture check-floorplan early tool-versions
.DELETE_ON_ERROR:

include flow/top.mk
include ci.mk

# ECOs on the frozen layouts, each with its make include. They come before
# the checks, which read the ECO's RTL list.
include $(wildcard eco/*.mk)

# Derivatives of the released block, each with its make include
include $(wildcard derivatives/*.mk)

# The project's own checks, each with its make include
include $(wildcard checks/*.mk)

# Equivalence proofs of the surviving mutants, run outside CI
include tests/proofs/proofs.mk
