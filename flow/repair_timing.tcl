# Setup and hold repair behind the clock tree, at the slow and fast corners

# The port delays count from the mean clock arrival once the tree stands, so
# the constraints are read with the tree marked as built.
set ::clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_corners tree

# Limits
repair_design

# Setup, then hold
# Both margins cover the step from placement estimates to extracted wires.
# Hold repair takes the fast corner's early paths, mostly the port inputs and
# the scan hops between neighbouring flops.
set setup_margin 30
set hold_margin 4
repair_timing -setup -setup_margin $setup_margin
repair_misses_of_hold $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/repair_electrical.txt
report_design_area

write_stage
