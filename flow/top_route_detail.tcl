# abt_top detailed routing and the routed timing

set ::clock_tree_built 1
source flow/top_corners.tcl
set_propagated_clock [all_clocks]

# Decap fill
# The top's rows are mostly empty, and one-site fillers alone would take
# some 1.4 million instances. Wide decap cells go in ahead of routing, where
# the router sees them, and plain fillers close the gaps between them.
# Each flavour's cells close the gaps next to its own cells.
filler_placement -prefix DECAP_ {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* \
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $::env(REPORTS)/top_route_drc.rpt \
  -verbose 1
check_placement -verbose

# The database and the DEF go out ahead of extraction, which would drop the
# router's patches.
write_stage

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(RC_RULES)
set spef [file rootname $::env(OUTPUT)].spef
write_spef $spef
read_extraction $spef
report_corners extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/top_route_detail_electrical.txt
report_tree $::env(REPORTS)/top_route_detail_tree.txt
