# keep_all ECO: timing of the paths through the change, on extracted wires,
# and a repair of those paths alone where one misses

set ::clock_tree_built 1
source flow/top_corners.tcl
source eco/keep_all/common.tcl
set_propagated_clock [all_clocks]

set reports $::env(REPORTS)
set spef [file rootname $::env(OUTPUT)].spef
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $spef
read_extraction $spef
report_corners routed

# Paths of the change
# The new cells, and the release 1.1 pins on the nets that the change
# rewired, which the ECO's nets list names
set shift [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"}]
set mode [expr {$shift ? "shift" : "func"}]
set new_cells [get_cells {eco_* u_ring_node.control_keep_all* u_ring_node.u_keep_all_sync.*}]
set touched_nets {}
set file [open $::env(TOUCHED_NETS)]
while {[gets $file name] >= 0} {
  if {$name ne ""} {
    lappend touched_nets $name
  }
}
close $file
set through [get_pins -of_objects [get_nets $touched_nets] -filter "direction == input"]

proc worst_through {side corner pins} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -corner $corner -through $pins \
      -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set report [open $reports/$::env(STAGE)_paths.txt w]
puts $report "Paths through the change, $mode mode, slack in ps"
foreach {side corner} {max slow min fast} {
  puts $report [format "  worst %-5s at %-4s %8.1f" [expr {$side eq "max" ? "setup" : "hold"}] $corner \
    [worst_through $side $corner $through]]
}
close $report
foreach {side corner} {max slow min fast} {
  report_checks -path_delay $side -corner $corner -through $through -group_path_count 10 \
    -endpoint_path_count 1 -format end -digits 1 >> $reports/$::env(STAGE)_paths.txt
}
report_checks -path_delay max -corner slow -through $through -digits 1 -fields {slew cap fanout} \
  >> $reports/$::env(STAGE)_paths.txt

# Repair
# The margins are those of the routed ECO of release 1.1. The rest of the
# design is marked untouchable first, so a repair can only size the new cells
# and buffer the rewired nets.
set setup_margin [expr {$shift ? 0 : 20}]
set hold_margin [expr {$shift ? 5 : 6}]
set setup_worst [expr {$shift ? 1e9 : [worst_through max slow $through]}]
set hold_worst [worst_through min fast $through]
set mend [expr {$setup_worst < $setup_margin || $hold_worst < $hold_margin}]
puts [format "eco timing: %s mode, setup %.1f ps, hold %.1f ps through the change, against %d and %d ps%s" \
  $mode $setup_worst $hold_worst $setup_margin $hold_margin [expr {$mend ? "" : ", nothing to mend"}]]
if {$mend} {
  set before [net_signatures]
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
  }
  set_dont_touch [get_cells *]
  unset_dont_touch $new_cells
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets $touched_nets]

  # The release 1.1 cells and nets of the paths that miss are open to the
  # repair too, since they are paths of the change.
  set opened {}
  foreach {side corner margin} [list max slow $setup_margin min fast $hold_margin] {
    foreach path [find_timing_paths -path_delay $side -corner $corner -through $through \
        -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        foreach cell [get_cells -quiet -of_objects $pin] {
          dict set opened [get_full_name $cell] 1
        }
        foreach net [get_nets -quiet -of_objects $pin] {
          unset_dont_touch $net
        }
      }
    }
  }
  foreach name [dict keys $opened] {
    set cell [get_cells $name]
    if {![string match {*abt_tile*} [get_property $cell ref_name]] &&
        ![string match {fakeram*} [get_property $cell ref_name]]} {
      unset_dont_touch $cell
    }
  }
  puts "eco timing: [dict size $opened] cells on the paths that miss are open to the repair"
  global_route -start_incremental
  if {$setup_worst < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold_worst < $hold_margin} {
    repair_hold $hold_margin
  }
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  # Only the cells that the repair added or resized are legalized, in sites
  # opened beside them.
  set targets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $existing $name] || [dict get $existing $name] ne [[$inst getMaster] getName]} {
      dict set targets $name [$inst getLocation]
    }
  }
  set fill_removed [clear_fill_near $targets]
  puts "eco timing: [dict size $targets] cells added or resized, fill taken out: $fill_removed"
  set statuses {}
  foreach inst [$block getInsts] {
    if {![dict exists $targets [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  set touched 0
  set file [open $reports/$::env(STAGE)_nets.txt w]
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    puts $file $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  close $file
  puts "eco timing: $touched nets to route again"
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/$::env(STAGE)_drc.rpt \
    -verbose 1
  check_placement -verbose
}

# Scan chains of the top as the ECO leaves them
write_chains $reports/scan_chains.txt {clk {64 65 66 67} ring_clk {68}}

# Written ahead of extraction, which would drop the router's patches
write_stage

if {$mend} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $spef
  read_extraction $spef
  report_corners mended
}
