# Equivalence of a level's placed netlist with its RTL (gatesyn ref, eqcheck)

ifndef EQUIV_MK
EQUIV_MK := 1

EQUIV_INPUT ?= $(OUT)/place_detail.odb
EQUIV_DIR ?= $(OUT)/equiv
EQUIV_REMOVE_PORTS ?= scan_out
EQUIV_CLOCKS ?= clk
EQUIV_CONSTANTS ?= scan_en: 0
EQUIV_WALL_S ?= 600
# Further job lines, such as the setting for more than one clock
EQUIV_OPTIONS ?=
# "different" for a self-test: the run passes only on a proven difference
# (exit 1), never on a pass or on no answer.
EQUIV_EXPECT ?= equivalent
equiv_verdict = if [ "$(EQUIV_EXPECT)" = different ]; then \
	    if [ $$status -eq 1 ]; then echo "$(1): a difference was proven, as expected"; exit 0; fi; \
	    echo "$(1): exit $$status where a proven difference (exit 1) was expected"; exit 1; \
	  fi; exit $$status
EQUIV_LIBS = $(LIB_FILES) $(MACRO_LIBS)
# The RTL of the reference. Set this, not the level's own list, for another
# RTL, so that no layout stage sees a change of its inputs.
EQUIV_RTL ?= $(RTL_FILES)

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder behind EQUIV_DIR (build/ may be a
# link) with every input in inputs/ below it.
equiv: $(EQUIV_INPUT)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	INPUT=$(EQUIV_INPUT) NETLIST=$(EQUIV_DIR)/$(LEVEL).v CHECK_NETLIST=$(EQUIV_DIR)/inputs/netlist.v \
	  REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" \
	  $(PNR) $(PNR_LOG) $(EQUIV_DIR)/write_netlist.log tools/write_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1; }
	$(SYNTH_EXE) ref --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) --threads $(THREADS) \
	  --findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v $(EQUIV_RTL) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@grep -vE '^(wire|memory|module|file|box) ' $(EQUIV_DIR)/inputs/findings.txt || true
	sed -e "s|@TOP@|$(LEVEL)|" \
	  -e "s|@LIBERTY@|$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')|" \
	  -e "s|@CLOCKS@|$$(printf "'%s', " $(EQUIV_CLOCKS) | sed 's/, $$//')|" \
	  -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" \
	  -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	  -e "s|@OPTIONS@|$(EQUIV_OPTIONS)|" \
	  tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	@cd "$$(realpath $(EQUIV_DIR))" && start=$$(date +%s) && \
	  { $(EQUIV) job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
	  grep 'Verdict:' eqcheck.out || tail -5 eqcheck.out; \
	  echo "equivalence of $(LEVEL): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  $(call equiv_verdict,equivalence of $(LEVEL))

# Equivalence of two placed or routed netlists of a level, the reference
# written from EQUIV_REFERENCE_INPUT and the other from EQUIV_INPUT. The
# macros' stubs come from the reference run of the level's own RTL.
EQUIV_REFERENCE_INPUT ?= $(EQUIV_INPUT)
equiv-netlists: $(EQUIV_INPUT) $(EQUIV_REFERENCE_INPUT)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs $(EQUIV_DIR)/stubs
	INPUT=$(EQUIV_REFERENCE_INPUT) NETLIST=$(EQUIV_DIR)/reference_full.v CHECK_NETLIST=$(EQUIV_DIR)/inputs/reference.v \
	  REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" \
	  $(PNR) $(PNR_LOG) $(EQUIV_DIR)/write_reference.log tools/write_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/write_reference.log; exit 1; }
	INPUT=$(EQUIV_INPUT) NETLIST=$(EQUIV_DIR)/$(LEVEL).v CHECK_NETLIST=$(EQUIV_DIR)/inputs/netlist.v \
	  REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" \
	  $(PNR) $(PNR_LOG) $(EQUIV_DIR)/write_netlist.log tools/write_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1; }
	$(SYNTH_EXE) ref --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) --threads $(THREADS) \
	  --findings $(EQUIV_DIR)/stubs/findings.txt -o $(EQUIV_DIR)/stubs/reference.v $(EQUIV_RTL) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	cp $(EQUIV_DIR)/stubs/reference.v.boxes $(EQUIV_DIR)/inputs/netlists.boxes
	sed -e "s|@TOP@|$(LEVEL)|" \
	  -e "s|reference.v.boxes|netlists.boxes|g" \
	  -e "s|@LIBERTY@|$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')|" \
	  -e "s|@CLOCKS@|$$(printf "'%s', " $(EQUIV_CLOCKS) | sed 's/, $$//')|" \
	  -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" \
	  -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	  -e "s|@OPTIONS@|$(EQUIV_OPTIONS)|" \
	  tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	@cd "$$(realpath $(EQUIV_DIR))" && start=$$(date +%s) && \
	  { $(EQUIV) job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
	  grep 'Verdict:' eqcheck.out || tail -5 eqcheck.out; \
	  echo "equivalence of two $(LEVEL) netlists: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  $(call equiv_verdict,equivalence of two $(LEVEL) netlists)

.PHONY: equiv equiv-netlists

endif
