# Synthesis of a metal fix's patch onto the spare cells' masters alone. The
# Liberty file holds only those masters and a buffer, which synthesis needs
# to run and the spares do not offer, so a patch that takes one stops at
# mapping.
PATCH_SYNTH = $(SYNTH_EXE) --same-polarity --effort 4 --top $(PATCH_TOP) --lib $(PATCH_LIB) -o $(PATCH_NETLIST) $(PATCH_SOURCE)
PATCH_SYNTH_HELPER_CELLS := BUFx2_ASAP7_75t_R
