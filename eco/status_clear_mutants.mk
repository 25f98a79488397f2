# Hand-made faults of the metal fix. Each is applied to the patched copy, and
# some run of the top bench must fail on it, while every run passes on the
# copy as it is.

STATUS_MUTANTS_OUT := build/status_mutants
STATUS_MUTANT_CASES = $(sort $(wildcard tests/cases/status_clear_*.patch))
STATUS_MUTANT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
  $(foreach memory,$(MEMORIES),tb/models/$(memory).v)

status-mutants: $(STATUS_DESIGN)
	python3 tests/cases/status_clear_mutants.py --design $(STATUS_DESIGN) --source $(STATUS_SRC) \
	  --sim '$(STATUS_MUTANT_SIM)' $(addprefix --model ,$(STATUS_MUTANT_MODELS)) --jobs $(STATUS_MUTANT_JOBS) \
	  --work $(STATUS_MUTANTS_OUT) $(STATUS_MUTANT_CASES)

.PHONY: status-mutants
