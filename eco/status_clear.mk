# status_clear: release 1.5's metal-only fix on abt_top_spares
#
# The STATUS write-one-to-clear and the metal revision. The RTL and bench
# change is a pair of patches, applied to a copy of the sources after the
# keep_all patches, as for release 1.2.

STATUS_OUT := build/abt_top_metal_eco
STATUS_SRC := $(STATUS_OUT)/src
STATUS_DIR := eco/status_clear
STATUS_PATCHES := $(ECO_PATCHES) $(STATUS_DIR)/rtl.patch $(STATUS_DIR)/tests.patch
STATUS_RTL := $(foreach unit,$(TOP_UNITS),$(STATUS_SRC)/rtl/$(unit).sv)
STATUS_DESIGN := $(STATUS_OUT)/design.json

# Sources
# A copy of the RTL, the bench and the design description, with the
# patches applied, and the description's paths pointed at the copy
$(STATUS_DESIGN) $(STATUS_RTL) &: $(STATUS_PATCHES) $(wildcard rtl/*.sv tb/*.sv) design.json $(ECO_DIR)/relocate.py
	rm -rf $(STATUS_SRC)
	mkdir -p $(STATUS_SRC)
	cp -r rtl tb design.json $(STATUS_SRC)/
	for patch in $(STATUS_PATCHES); do patch -s -p1 -d $(STATUS_SRC) < $$patch || exit 1; done
	python3 $(ECO_DIR)/relocate.py --design $(STATUS_SRC)/design.json --source $(STATUS_SRC) --out $(STATUS_DESIGN)

status-sources: $(STATUS_DESIGN)

# Function of the patched sources: lock, design, bench, coverage and mutants
STATUS_FUNCTION_OUT := build/status_function
status-function: $(STATUS_DESIGN)
	$(call signoff_step,signoff/abt_top_metal_eco.toml,$(STATUS_FUNCTION_OUT),--only $(CI_FUNCTION))

.PHONY: status-sources status-function

# The fix's layout, checks and hand-off
include $(STATUS_DIR)/layout.mk
