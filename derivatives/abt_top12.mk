# abt_top12: the 12-tile derivative of release 1.2
#
# Release 1.2's function with twelve tiles. The frozen sources stay as they
# are, so that the 16-tile builds do not change: the derivative's RTL is a
# patch applied to a copy after the keep_all patches, and its layout runs
# the tops' stages (flow/top.mk) with LEVEL=abt_top12.

TOP12_OUT := build/abt_top12
TOP12_DIR := derivatives/abt_top12
TOP12_PATCHES := $(ECO_PATCHES) $(TOP12_DIR)/rtl.patch
TOP12_RTL := $(abt_top12_RTL)
TOP12_DESIGN := $(TOP12_OUT)/design.json
TOP12_BENCH_DEFINES := ABT_TILES=12

# Sources
$(TOP12_DESIGN) $(TOP12_RTL) &: $(TOP12_PATCHES) $(wildcard rtl/*.sv tb/*.sv) design.json $(TOP12_DIR)/design.py
	rm -rf $(TOP12_SRC)
	mkdir -p $(TOP12_SRC)
	cp -r rtl tb design.json $(TOP12_SRC)/
	for patch in $(TOP12_PATCHES); do patch -s -p1 -d $(TOP12_SRC) < $$patch || exit 1; done
	python3 $(TOP12_DIR)/design.py --design $(TOP12_SRC)/design.json --source $(TOP12_SRC) --top abt_top12 \
	  $(addprefix --bench-define ,$(TOP12_BENCH_DEFINES)) --out $(TOP12_DESIGN)

top12-sources: $(TOP12_DESIGN)

.PHONY: top12-sources
