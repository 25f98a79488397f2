# Scan shift through every chain of the routed netlists

TILE_BUILD ?= build/abt_tile

SCAN_SHIFT_DIR := build/scan_shift$(CHECKS_SUFFIX)
SCAN_SHIFT_CELLS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_SHIFT_MEMORIES := tb/models/fakeram_256x64.v tb/models/fakeram7_128x64.v
SCAN_SHIFT_TILE_NETLIST := $(TILE_BUILD)/finish.v
SCAN_SHIFT_TILE_CHAINS := $(TILE_BUILD)/reports/scan_chains.txt
SCAN_SHIFT_TOP_NETLIST := $(TOP_BUILD)/top_finish.v
SCAN_SHIFT_TOP_CHAINS := $(TOP_BUILD)/reports/scan_chains.txt

# The clock gate wrapper's cell is checked too, although the router resizes
# every instance of it.
scan_shift = python3 checks/scan_shift.py --sim '$(SCAN_SHIFT_SIM)' \
  --cell-models $(SCAN_SHIFT_CELLS) --check-cell ICGx1_ASAP7_75t_R

scan-shift-tile:
	$(scan_shift) --design abt_tile --netlist $(SCAN_SHIFT_TILE_NETLIST) \
	  --chains $(SCAN_SHIFT_TILE_CHAINS) --work $(SCAN_SHIFT_DIR)/abt_tile

# The netlist's scan ports give the number of chains. Each is the top's own,
# in its chain report, or a tile placement's, in the tile's.
scan-shift-top:
	$(top_design_known)$(scan_shift) --design $(TOP_DESIGN) --netlist $(SCAN_SHIFT_TOP_NETLIST) --netlist $(SCAN_SHIFT_TILE_NETLIST) \
	  --chains $(SCAN_SHIFT_TOP_CHAINS) --block abt_tile=$(SCAN_SHIFT_TILE_CHAINS) \
	  $(addprefix --model ,$(SCAN_SHIFT_MEMORIES)) --work $(SCAN_SHIFT_DIR)/$(TOP_DESIGN)

scan-shift: scan-shift-tile scan-shift-top

.PHONY: scan-shift scan-shift-tile scan-shift-top

# Faulty inputs, on which the check must fail for the stated reasons: two
# that break the shift, a functional flop taken off its chain and a chained
# flop named as a spare. It must pass on the tile, and on the top around
# it, with spare islands added, whose flops stand off the chains.
SCAN_SHIFT_SELFTEST := $(SCAN_SHIFT_DIR)/selftest

scan-shift-selftest:
	rm -rf $(SCAN_SHIFT_SELFTEST)
	python3 tests/cases/make_spare_cases.py add --level tile --def $(TILE_BUILD)/finish.def --lef $(SPARE_LEFS) \
	  --netlist $(SCAN_SHIFT_TILE_NETLIST) --module abt_tile --out $(SCAN_SHIFT_SELFTEST)/spares
	$(top_design_known)python3 tests/cases/make_spare_cases.py add --level top --def $(TOP_BUILD)/top_finish.def \
	  --lef $(SPARE_LEFS) --netlist $(SCAN_SHIFT_TOP_NETLIST) --module $(TOP_DESIGN) --out $(SCAN_SHIFT_SELFTEST)/spares_top
	python3 tests/cases/make_scan_faults.py write --netlist $(SCAN_SHIFT_TILE_NETLIST) \
	  --chains $(SCAN_SHIFT_TILE_CHAINS) --spares $(SCAN_SHIFT_SELFTEST)/spares/finish.v \
	  --spares-top $(SCAN_SHIFT_SELFTEST)/spares_top/top_finish.v $(SCAN_SHIFT_SELFTEST)/spares/finish.v \
	  --out $(SCAN_SHIFT_SELFTEST)
	$(scan_shift) --design abt_tile --netlist $(SCAN_SHIFT_SELFTEST)/swapped_si/finish.v \
	  --chains $(SCAN_SHIFT_TILE_CHAINS) --work $(SCAN_SHIFT_SELFTEST)/swapped_si/run; \
	  echo $$? > $(SCAN_SHIFT_SELFTEST)/swapped_si/status
	$(scan_shift) --design abt_tile --netlist $(SCAN_SHIFT_TILE_NETLIST) \
	  --chains $(SCAN_SHIFT_SELFTEST)/short_report/scan_chains.txt --work $(SCAN_SHIFT_SELFTEST)/short_report/run; \
	  echo $$? > $(SCAN_SHIFT_SELFTEST)/short_report/status
	$(scan_shift) --design abt_tile --netlist $(SCAN_SHIFT_SELFTEST)/off_chain/finish.v \
	  --chains $(SCAN_SHIFT_SELFTEST)/off_chain/scan_chains.txt --work $(SCAN_SHIFT_SELFTEST)/off_chain/run; \
	  echo $$? > $(SCAN_SHIFT_SELFTEST)/off_chain/status
	$(scan_shift) --design abt_tile --netlist $(SCAN_SHIFT_SELFTEST)/spare_on_chain/finish.v \
	  --chains $(SCAN_SHIFT_TILE_CHAINS) --work $(SCAN_SHIFT_SELFTEST)/spare_on_chain/run; \
	  echo $$? > $(SCAN_SHIFT_SELFTEST)/spare_on_chain/status
	$(scan_shift) --design abt_tile --netlist $(SCAN_SHIFT_SELFTEST)/spares/finish.v \
	  --chains $(SCAN_SHIFT_TILE_CHAINS) --work $(SCAN_SHIFT_SELFTEST)/spares/run; \
	  echo $$? > $(SCAN_SHIFT_SELFTEST)/spares/status
	$(scan_shift) --design $(TOP_DESIGN) --netlist $(SCAN_SHIFT_SELFTEST)/spares_top/top_finish.v \
	  --netlist $(SCAN_SHIFT_SELFTEST)/spares/finish.v --chains $(SCAN_SHIFT_TOP_CHAINS) \
	  --block abt_tile=$(SCAN_SHIFT_TILE_CHAINS) $(addprefix --model ,$(SCAN_SHIFT_MEMORIES)) \
	  --work $(SCAN_SHIFT_SELFTEST)/spares_top/run; \
	  echo $$? > $(SCAN_SHIFT_SELFTEST)/spares_top/status
	python3 tests/cases/make_scan_faults.py judge --out $(SCAN_SHIFT_SELFTEST)

.PHONY: scan-shift-selftest
