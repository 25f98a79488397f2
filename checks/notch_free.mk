# The notch in the top's handed-off abstract

# The abstract comes from the hand-off folder of the top that the checks
# take (HANDOFF_DIR, the derivative's with make top12-checks), the notch
# from that top's routed DEF, whose placement blockage marks it. A missing
# abstract or DEF fails the check.
NOTCH_FREE_LEF = $(HANDOFF_DIR)/$(TOP_DESIGN)/$(TOP_DESIGN).lef
notch_free_run = python3 checks/notch_free.py --cell $(TOP_DESIGN) --def $(TOP_DEF) --lef $(1)

notch-free:
	$(top_design_known)$(call notch_free_run,$(NOTCH_FREE_LEF))

# The check must pass the handed-off abstract and fail, each for its
# reason, on the abstract with its obstructions over the whole box again
# (as the views session writes it), with a square micron of M7 inside the
# notch, with M4 left open over the west part of the L, with the clk pin
# lifted into the notch, and on a missing abstract.
NOTCH_FREE_SELFTEST := build/notch_free_selftest$(CHECKS_SUFFIX)
NOTCH_FREE_CASES := uncut corner uncovered pin_inside
NOTCH_FREE_EXPECT_uncut := obstruction on M1, RECT 0 0
NOTCH_FREE_EXPECT_corner := covers 1.000 um2 of the notch
NOTCH_FREE_EXPECT_uncovered := obstructions on M4 leave
NOTCH_FREE_EXPECT_pin_inside := pin clk has a shape on

# Arguments: log, abstract, the bad input, expected failure.
notch_free_expect_failure = \
	if $(call notch_free_run,$(2)) > $(1) 2>&1; then cat $(1); echo "notch-free-selftest: the check passed $(3)"; exit 1; fi; \
	grep -F -- '$(4)' $(1) || { cat $(1); echo "notch-free-selftest: no '$(4)' for $(3)"; exit 1; }

notch-free-selftest:
	$(top_design_known)@rm -rf $(NOTCH_FREE_SELFTEST)
	@mkdir -p $(NOTCH_FREE_SELFTEST)
	python3 tests/cases/make_notch_faults.py --lef $(NOTCH_FREE_LEF) --def $(TOP_DEF) --pin clk \
	  --out $(NOTCH_FREE_SELFTEST) --cases $(NOTCH_FREE_CASES)
	@$(call notch_free_run,$(NOTCH_FREE_LEF)) > $(NOTCH_FREE_SELFTEST)/good.log 2>&1 || \
	  { cat $(NOTCH_FREE_SELFTEST)/good.log; echo "notch-free-selftest: the check failed the handed-off abstract"; exit 1; }
	@$(foreach case,$(NOTCH_FREE_CASES),$(call notch_free_expect_failure,$(NOTCH_FREE_SELFTEST)/$(case).log,$(NOTCH_FREE_SELFTEST)/$(case)/$(TOP_DESIGN).lef,the $(case) abstract,$(NOTCH_FREE_EXPECT_$(case)));)
	@$(call notch_free_expect_failure,$(NOTCH_FREE_SELFTEST)/missing.log,$(NOTCH_FREE_SELFTEST)/missing/$(TOP_DESIGN).lef,a missing abstract,No such file)
	@echo "notch-free-selftest: the check failed on each bad abstract, for its reason"

.PHONY: notch-free notch-free-selftest
