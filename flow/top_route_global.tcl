# abt_top global routing, and repair on the global routes

set ::clock_tree_built 1
source flow/top_corners.tcl
set_propagated_clock [all_clocks]

# Routes
# A quarter of each signal layer's tracks is held back for the detailed
# router's pin access and vias, as in the kit's own setting. M6 and M7 carry
# the long ways over the tiles, beside the supply straps.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::env(REPORTS)/top_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners routed

# Repair
# The routes of the cells that repair adds or moves are redone at the end of
# the incremental session. Design repair runs only where a slew, load or
# fanout limit is broken: unasked, it also buffers long nets and nets over
# the tiles for sharper edges against crosstalk, which no limit here asks
# for (3,500 buffers on the first try, which setup repair then took out).
global_route -start_incremental
with_output_to_variable violators {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
if {[string trim $violators] ne ""} {
  puts "route repair: limits broken, design repair runs"
  repair_design
}

# Setup repair here resizes every cell for area as well, which undoes part
# of the hold repair, so it runs only where the margin is missed.
set setup_margin 10
set setup_worst [worst_slack max]
if {$setup_worst < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}

# Hold is mended here only where it fails, and the routed repair then takes
# every end under its margin on extracted wires. With a margin at this stage
# the repair also padded every port register that met hold narrowly, 3,800
# buffers that left the ports 40 to 70 ps over at the fast corner.
repair_hold 0

# The hold cells can cost the paths beside them some setup, which a second
# pass takes back where the margin is missed.
if {[worst_slack max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/top_congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corners route_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/top_route_electrical.txt
report_tree $::env(REPORTS)/top_route_tree.txt
report_design_area

write_stage
