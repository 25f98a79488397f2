# abt_top routed ECO: the last setup and hold misses on extracted wires

set ::clock_tree_built 1
source flow/top_corners.tcl
set_propagated_clock [all_clocks]

proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $spef
  read_extraction $spef
}

set spef [file rootname $::env(OUTPUT)].spef
extract_and_read $spef
report_corners routed

# The hold margin covers the move of an input's hold slack over the
# reference registers that the port budgets may pick (4.5 ps in the flat
# timing) and the difference between this extraction and the sign-off one.
set setup_margin 0
set hold_margin 6
set setup_worst [worst_slack max]
set hold_worst [worst_slack min]

# Shift mode gets a pass of its own, for hold alone. Its resets reach their
# synchronizers with a hold check, which the functional mode waives, while
# its paths have ten times the functional period for setup.
# This session cannot see the functional setup that its hold cells may
# cost, so the functional pass comes after it and takes back what they cost.
set shift [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"}]
if {$shift} {
  set setup_worst $setup_margin
  set hold_margin 5
}
set mend [expr {$setup_worst < $setup_margin || $hold_worst < $hold_margin}]
puts [format "eco: setup %.1f ps, hold %.1f ps against margins of %d and %d ps%s" \
  $setup_worst $hold_worst $setup_margin $hold_margin [expr {$mend ? "" : ", nothing to mend"}]]
if {!$mend} {
  write_stage
  exit
}

# Nets by their pins
# Each net is known by its pins and the places and masters of their cells,
# so that the nets that the repair touched lose their wires afterwards and
# are routed anew.
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]

# Repair
# The fill makes way for the new cells and goes back before the router
# runs, which then clears whatever the decap cells' M1 meets.
remove_fillers
global_route -start_incremental
if {$setup_worst < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_hold $hold_margin
detailed_placement
filler_placement -prefix DECAP_ {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* \
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

set touched 0
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $::env(REPORTS)/top_eco_drc.rpt \
  -verbose 1
check_placement -verbose

# Written ahead of extraction, which would drop the router's patches
write_stage

extract_and_read $spef
report_corners eco
