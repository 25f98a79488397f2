# Commands of the synthesis, layout, simulation and equivalence tools

THREADS ?= 4

SYNTH_EXE := gatesyn
PNR_EXE   := laypnr
SIM_EXE   := poppy
EQUIV_EXE := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
SYNTH := $(SYNTH_EXE) $(SYNTH_SCRIPT)

# The router runs one OpenROAD Tcl script a stage and writes its own log.
PNR = $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS)
PNR_LOG = -log

# The router draws no picture, so layout pictures come from OpenROAD's viewer.
LAYOUT_VIEW = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

SIM = $(SIM_EXE) sim
EQUIV = $(EQUIV_EXE) --config

TOOL_VERSIONS = $(SYNTH_EXE) --version; $(PNR_EXE) --version; $(SIM_EXE) --version; $(EQUIV_EXE) --version

# Router-specific options of the clock tree stage
export CTS_OPTIONS := tools/cts_options.tcl

# Router-specific options of the repairs
export REPAIR_OPTIONS := tools/repair_options.tcl

# Router-specific timer settings of the flat timing check
export TIMING_OPTIONS := tools/timing_options.tcl

# Tool options of the project's own checks, one include each
include $(filter-out tools/tools.mk tools/equiv.mk,$(wildcard tools/*.mk))
