# Detailed routing and the routed timing

set ::clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M5 \
  -output_drc $::env(REPORTS)/route_drc.rpt \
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/route_detail_electrical.txt
