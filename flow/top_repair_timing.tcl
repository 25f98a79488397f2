# abt_top setup and hold repair behind the clock tree, at the slow and fast corners

# The port delays count from the mean clock arrival once the tree stands, so
# the constraints are read with the tree marked as built.
set ::clock_tree_built 1
source flow/top_corners.tcl
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_corners tree

# Limits
repair_design

# Setup, then hold
# The setup margin covers the step from placement estimates to extracted
# wires. Hold repair works at the fast corner, mostly on the port inputs,
# the scan hops and the SRAM inputs, whose own hold time is 50 ps. Here it
# mends only the ends that miss on the estimates, with no margin, and leaves
# the rest to the global routes, whose wires are closer to the final ones,
# so that no input gets more delay than it needs.
set setup_margin 15
set hold_margin 0
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/top_repair_electrical.txt
report_tree $::env(REPORTS)/top_repair_tree.txt
report_design_area

write_stage
