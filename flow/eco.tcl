# Routed ECO: the last setup and hold misses on extracted wires

set ::clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]

proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $spef
  read_extraction $spef
}

proc worst_slack {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} { return 1e9 }
  get_property $path slack
}

set spef [file rootname $::env(OUTPUT)].spef
extract_and_read $spef
report_corners routed

# Hold is mended up to 6 ps, which leaves room for the sign-off extraction
# and the reference registers that the port budgets may pick.
set hold_margin 6
set setup_worst [worst_slack max]
set hold_worst [worst_slack min]
if {$setup_worst >= 0 && $hold_worst >= $hold_margin} {
  puts [format "eco: setup %.1f ps, hold %.1f ps, nothing to mend" $setup_worst $hold_worst]
  write_stage
} else {
  puts [format "eco: setup %.1f ps, hold %.1f ps against a margin of %d ps" $setup_worst $hold_worst $hold_margin]

  # Each net is known by its pins and the places of their cells, so that
  # afterwards the nets that the repair touched lose their wires and are
  # routed anew.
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

  global_route -start_incremental
  if {$setup_worst < 0} {
    repair_timing -setup -setup_margin 0
  }
  repair_misses_of_hold $hold_margin
  detailed_placement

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
    -top_routing_layer M5 \
    -output_drc $::env(REPORTS)/eco_drc.rpt \
    -verbose 1
  check_placement -verbose

  # Written ahead of extraction, which would drop the router's patches
  write_stage

  extract_and_read $spef
  report_corners eco
}
