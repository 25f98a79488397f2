# Reset from an unknown start, at the RTL and the routed netlists

TILE_BUILD ?= build/abt_tile

RESET_X_OUT := build/reset_x$(CHECKS_SUFFIX)
RESET_X_BENCH := tb/abt_reset_x_tb.sv
RESET_X_SEED ?= 1
RESET_X_WALL_S ?= 1200

RESET_X_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
RESET_X_MEMORY_MODELS := $(foreach memory,$(MEMORIES),tb/models/$(memory).v)
RESET_X_TOP_NETLIST := $(TOP_BUILD)/top_finish.v
RESET_X_TILE_NETLIST := $(TILE_BUILD)/finish.v
RESET_X_FAULT_RTL := $(RESET_X_OUT)/fault_copy

# The top's synthesis list leaves the tile's units out, because the tile is
# hardened. A file of the top's list wins over the tile's file of that name,
# so that an RTL copy elsewhere is read once.
RESET_X_TOP_RTL := $(sort $(TOP_RTL) $(filter-out $(addprefix %/,$(notdir $(TOP_RTL))),$(abt_tile_RTL)))

RESET_X_TIMER = $(if $(wildcard /usr/bin/time),/usr/bin/time -v -o $(1))

# One run of the bench. It leaves the exit status in VIEW/status and prints
# the bench's summary, its first errors, the run time and the peak memory.
# The top's bench drives the module that places the tile, with as many
# tiles as it places.
# Arguments: view, bench top, sources, netlists.
define reset_x_run
	@rm -rf $(RESET_X_OUT)/$(1)
	@mkdir -p $(RESET_X_OUT)/$(1)
	@python3 checks/reset_x.py --out $(RESET_X_OUT)/$(1) --bench $(RESET_X_BENCH) $(if $(filter abt_reset_x_tb,$(2)),--tile abt_tile) \
	  $(addprefix --source ,$(3)) $(addprefix --netlist ,$(4)) $(addprefix --model ,$(RESET_X_CELL_MODELS))
	@echo "reset-x $(1): the simulator on $(RESET_X_OUT)/$(1)/files.f, top $(2), seed $(RESET_X_SEED)"
	@status=0; \
	  $(call RESET_X_TIMER,$(RESET_X_OUT)/$(1)/time.txt) timeout $(RESET_X_WALL_S) \
	  $(call reset_x_sim,$(RESET_X_OUT)/$(1)/files.f,$(2),$(RESET_X_SEED)) > $(RESET_X_OUT)/$(1)/sim.log 2>&1 || status=$$?; \
	  echo $$status > $(RESET_X_OUT)/$(1)/status; \
	  grep -iE 'error' $(RESET_X_OUT)/$(1)/sim.log | head -10; \
	  grep '^reset_x:' $(RESET_X_OUT)/$(1)/sim.log; \
	  if [ -f $(RESET_X_OUT)/$(1)/time.txt ]; then \
	    awk -F': ' -v view=$(1) -v status=$$status '/Elapsed/ { wall = $$2 } /Maximum resident/ { peak = $$2 } \
	      END { printf "reset-x %s: exit %d, %s wall, %.0f MB peak\n", view, status, wall, peak / 1024 }' $(RESET_X_OUT)/$(1)/time.txt; \
	  else echo "reset-x $(1): exit $$status"; fi
endef

# A view passes when the simulator exits 0 and the bench reports no failure
define reset_x_pass
	@test "$$(cat $(RESET_X_OUT)/$(1)/status)" = 0 || { echo "reset-x $(1): FAIL"; exit 1; }
	@grep -qE '^reset_x: [0-9]+ passed, 0 failed$$' $(RESET_X_OUT)/$(1)/sim.log || { echo "reset-x $(1): FAIL, no clean summary"; exit 1; }
	@echo "reset-x $(1): PASS"
endef

reset-x-rtl: $(RESET_X_TOP_RTL)
	$(call reset_x_run,top_rtl,abt_reset_x_tb,$(RESET_X_TOP_RTL) $(RESET_X_MEMORY_MODELS),)
	$(call reset_x_pass,top_rtl)
	$(call reset_x_run,tile_rtl,abt_tile_reset_x_tb,$(abt_tile_RTL),)
	$(call reset_x_pass,tile_rtl)

# Reads the routed netlists as built; a missing one fails the check.
reset-x-netlist:
	$(call reset_x_run,top_netlist,abt_reset_x_tb,$(RESET_X_MEMORY_MODELS),$(RESET_X_TOP_NETLIST) $(RESET_X_TILE_NETLIST))
	$(call reset_x_pass,top_netlist)
	$(call reset_x_run,tile_netlist,abt_tile_reset_x_tb,,$(RESET_X_TILE_NETLIST))
	$(call reset_x_pass,tile_netlist)

reset-x: reset-x-rtl reset-x-netlist

# The case takes the reset off the load buffer's full flag, so stat_wr_ready
# must come out unknown from cycle B+2 and every other control output clean.
reset-x-selftest:
	@rm -rf $(RESET_X_FAULT_RTL)
	@mkdir -p $(RESET_X_FAULT_RTL)/rtl
	@cp $(RESET_X_TOP_RTL) $(RESET_X_FAULT_RTL)/rtl/
	@patch -s -p1 -d $(RESET_X_FAULT_RTL) < tests/cases/reset_x_fault.patch
	$(call reset_x_run,fault,abt_reset_x_tb,$(addprefix $(RESET_X_FAULT_RTL)/rtl/,$(notdir $(RESET_X_TOP_RTL))) $(RESET_X_MEMORY_MODELS),)
	@if [ "$$(cat $(RESET_X_OUT)/fault/status)" = 0 ]; then \
	  echo "reset-x-selftest: the check passed the RTL without the load buffer's reset"; exit 1; fi
	@grep -qx 'reset_x: unknown on: stat_wr_ready' $(RESET_X_OUT)/fault/sim.log || \
	  { echo "reset-x-selftest: the check failed, but not on stat_wr_ready alone"; exit 1; }
	@grep -qx 'reset_x: wrong value on: none' $(RESET_X_OUT)/fault/sim.log || \
	  { echo "reset-x-selftest: the check also saw a wrong value"; exit 1; }
	@echo "reset-x-selftest: the check failed on an unknown stat_wr_ready, as it must"

.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-selftest
