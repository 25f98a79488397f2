# Global routing, and repair on the global routes

set ::clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]

# Routes
# A quarter of each layer's tracks is held back for the detailed router's
# pin access and vias, as in the kit's own setting.
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners routed

# Repair
# The routes of the cells that repair adds or moves are redone at the end of
# the incremental session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 25
repair_misses_of_hold 0
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners route_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/route_electrical.txt
report_design_area

write_stage
