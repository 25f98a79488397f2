# The top timed flat, with the routed tile netlist under every placement

set start [clock milliseconds]
set report [open $::env(REPORT).new w]

proc record {args} {
  puts $::report [join $args \t]
}

source flow/flat_open.tcl

# Annotation
# A driver whose net has no load is not in the extraction (the unused sum
# outputs of full adders), so only loaded drivers count as unannotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read the parasitic annotation report"
}
set loaded 0
set dangling 0
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads > 0 || $pin eq ""} {
    incr loaded
    record unannotated $pin_name
  } else {
    incr dangling
  }
}
record annotation drivers_listed [expr {$loaded + $dangling}]
record annotation unannotated_reported $unannotated
record annotation unannotated_loaded $loaded
record annotation unannotated_unloaded $dangling
record annotation partial $partial

# Clocking and constraint gaps
# Each check runs alone, so that any count it prints is its own.
with_output_to_variable messages { check_setup -no_clock }
set unclocked 0
foreach line [split $messages \n] {
  if {[regexp {(\d+)} $line -> count]} {
    incr unclocked $count
  }
}
record check unclocked $unclocked
with_output_to_variable messages { check_setup -unconstrained_endpoints -verbose }
foreach line [split $messages \n] {
  set pin_name [string trim $line]
  if {$pin_name ne "" && ![string match Warning:* $pin_name]} {
    record unconstrained $pin_name
  }
}

# Spare flops
# They are counted apart by name, each with its clock. One without a clock
# is also in the count of unclocked register pins above.
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell_name [name [get_property $pin instance]]
  if {![string match spare_* [lindex [split $cell_name /] end]]} continue
  incr spares
  set clocks [get_property $pin clocks]
  record spare_flop [name $pin] [expr {[llength $clocks] ? [name [lindex $clocks 0]] : "none"}]
}
record check spare_flops $spares

# Derates and uncertainties as the timer holds them, and the cells with a
# typical view only
set effective [file rootname $::env(REPORT)].sdc
write_sdc $effective
set text [open $effective]
while {[gets $text line] >= 0} {
  if {[string match set_timing_derate* $line]} {
    record derate $line
  } elseif {[string match set_clock_uncertainty* $line]} {
    record uncertainty $line
  }
}
close $text
set typical_only [lmap lib $::env(MACRO_LIBS) { file normalize $lib }]
set typical_cells {}
foreach cell [get_cells -hier *] {
  if {[get_property $cell is_hierarchical]} continue
  set lib_cell [get_property $cell liberty_cell]
  if {[file normalize [get_property $lib_cell filename]] in $typical_only} {
    dict incr typical_cells [get_property $cell ref_name]
  }
}
dict for {cell count} $typical_cells {
  record typical_only $cell $count
}

# Setup and hold
# Every endpoint's worst path, once over all path groups, gives the totals
# and the worst path ending inside each placement. Every path that leaves a
# placement passes one of its output pins, and every path that enters it one
# of its input pins, so the paths across its edge are searched through them,
# a bus of the tile at a time.
set clock_pins [all_registers -edge_triggered -clock_pins]
set tile_clock clk
set edge_pins {}
foreach placement $placements {
  foreach pin [get_pins $placement/*] {
    set port [string range [name $pin] [string length $placement/] end]
    if {$port eq $tile_clock} continue
    regsub {\[\d+\]$} $port {} bus
    dict lappend edge_pins "$placement $bus [get_property $pin direction]" $pin
  }
}

# Registers of each placement, for the paths that start and end in it
set registers_of {}
foreach cell [all_registers -edge_triggered] {
  set placement [in_placement [name $cell]]
  if {$placement ne ""} {
    dict lappend registers_of $placement $cell
  }
}

proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [name [get_property $path startpoint]] [name [get_property $path endpoint]]]
    }
  }
  return $worst
}

foreach {side check} {max setup min hold} {
  set worst_of {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst_of $endpoint] || $slack < [lindex [dict get $worst_of $endpoint] 0]} {
      dict set worst_of $endpoint [list $slack [name [get_property $path startpoint]]]
    }
  }

  set worst ""
  set total 0.0
  set failing 0
  set placement_worst {}
  dict for {endpoint found} $worst_of {
    lassign $found slack startpoint
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $startpoint $endpoint]
    }
    set placement [in_placement $endpoint]
    if {$placement ne "" && (![dict exists $placement_worst $placement]
        || $slack < [lindex [dict get $placement_worst $placement] 0])} {
      dict set placement_worst $placement [list $slack $startpoint $endpoint]
    }
  }
  if {$worst eq ""} {
    error "no $check paths"
  }
  lassign $worst slack startpoint endpoint
  record slack $check [format %.2f $slack] [format %.2f $total] $failing [dict size $worst_of] $startpoint $endpoint

  dict for {key pins} $edge_pins {
    lassign $key placement bus direction
    set crossing [worst_path [find_timing_paths -through $pins -path_delay $side -group_path_count 1]]
    if {$crossing eq ""} continue
    lassign $crossing slack startpoint endpoint
    record placement_edge $placement $check $bus $direction [format %.2f $slack] $startpoint $endpoint
    if {![dict exists $placement_worst $placement] || $slack < [lindex [dict get $placement_worst $placement] 0]} {
      dict set placement_worst $placement $crossing
    }
  }
  foreach placement $placements {
    if {[dict exists $placement_worst $placement]} {
      lassign [dict get $placement_worst $placement] slack startpoint endpoint
      record placement_slack $placement $check [format %.2f $slack] $startpoint $endpoint
    }
  }

  # Within each placement
  foreach placement $placements {
    set registers [dict get $registers_of $placement]
    set own [worst_path [find_timing_paths -from $registers -to $registers -path_delay $side -group_path_count 1]]
    if {$own eq ""} continue
    lassign $own slack startpoint endpoint
    record placement_own $placement $check [format %.2f $slack] $startpoint $endpoint
  }
}

# Clock arrival at the port registers
# Each register counts midway between its early and its late arrival. The
# top's group holds the first registers of its inputs and the last of its
# outputs, and each placement's group those of the tile's pins. In this mode
# the resets are bounded to their synchronizers instead of budgeted, and
# scan_en and test_mode are held by case analysis, so their registers are
# left out.
if {$::env(SIGNOFF_MODE) eq "func"} {
  set unbudgeted {rst_n ring_rst_n scan_en test_mode}
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [name $source]
    }
  }
  set clock_pin_of {}
  foreach pin $clock_pins {
    dict set clock_pin_of [name [get_property $pin instance]] $pin
  }

  proc port_registers {inputs outputs} {
    set pins {}
    if {[llength $inputs]} {
      lappend pins {*}[get_fanout -from $inputs -endpoints_only -trace_arcs enabled]
    }
    if {[llength $outputs]} {
      lappend pins {*}[get_fanin -to $outputs -startpoints_only -trace_arcs enabled]
    }
    set found {}
    foreach pin $pins {
      if {[get_property $pin is_port] || [get_property $pin is_hierarchical]} continue
      set cell [get_property $pin instance]
      set cell_name [name $cell]
      if {![dict exists $::clock_pin_of $cell_name] || [get_property $cell is_memory]} continue
      dict set found $cell_name [dict get $::clock_pin_of $cell_name]
    }
    return $found
  }

  proc record_arrivals {group registers} {
    dict for {cell_name pin} $registers {
      set clock [lindex [get_property $pin clocks] 0]
      if {$clock eq ""} {
        record port_register $group none [name $pin] none
        continue
      }
      set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      record port_register $group [name $clock] [name $pin] [format %.2f $arrival]
    }
  }

  set inputs {}
  foreach port [all_inputs] {
    if {[name $port] in $clock_sources || [name $port] in $unbudgeted} continue
    lappend inputs $port
  }
  set top_registers {}
  dict for {cell_name pin} [port_registers $inputs [all_outputs]] {
    if {[in_placement $cell_name] eq ""} {
      dict set top_registers $cell_name $pin
    }
  }
  record_arrivals top $top_registers

  foreach placement $placements {
    set inputs {}
    set outputs {}
    dict for {key pins} $edge_pins {
      lassign $key owner bus direction
      if {$owner ne $placement || $bus eq "scan_en"} continue
      if {$direction eq "input"} {
        lappend inputs {*}$pins
      } else {
        lappend outputs {*}$pins
      }
    }
    set registers {}
    dict for {cell_name pin} [port_registers $inputs $outputs] {
      if {[in_placement $cell_name] eq $placement} {
        dict set registers $cell_name $pin
      }
    }
    record_arrivals $placement $registers
  }
}

# Mean arrival over the top's own registers, which the budgets count from,
# and over every register of the flat design
foreach clock [all_clocks] {
  set own {}
  set flat {}
  foreach pin $clock_pins {
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [name [lindex $clocks 0]] ne [name $clock]} continue
    if {[get_property [get_property $pin instance] is_memory]} continue
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    lappend flat $arrival
    if {[in_placement [name $pin]] eq ""} {
      lappend own $arrival
    }
  }
  foreach {label values} [list own $own flat $flat] {
    if {[llength $values]} {
      record mean_arrival [name $clock] $label [format %.2f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
        [llength $values]
    }
  }
}

# Output paths at the pick
# The worst setup and hold path into the outputs of each clock, whose
# required time the judge counts again from the budget and the reference's
# arrival, as the sign-off does.
set output_ports {}
foreach budget $output_budgets {
  lassign $budget clock side delay port
  dict set output_ports $clock $port 1
  dict set output_delays "$clock $port $side" $delay
}
foreach {side check} {max setup min hold} {
  dict for {clock ports} $output_ports {
    set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports [dict keys $ports]] -path_delay $side \
      -group_path_count 1]
    set worst ""
    foreach path $paths {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} continue
    set port [name [get_property $worst endpoint]]
    lassign [dict get $output_arrivals $clock] late early
    record output_path $check $clock [format %.3f [get_property $worst slack]] [format %.3f [get_property $worst required]] \
      [dict get $output_delays "$clock $port $side"] [format %.3f [expr {$side eq "max" ? $late : $early}]] \
      [name [get_property $worst startpoint]] $port
  }
}

# Over the reference picks
# The budgets count from the register nearest the mean clock arrival, and a
# session with another extraction or other corners picks another one close
# to it, whose early and late arrivals differ by a few ps. So the budgets
# are counted again from the registers within the tolerance of the mean, and
# the worst slack over all of them is taken. An input's arrival follows the
# reference's, so the register with the earliest early arrival and the one
# with the latest late arrival stand for every other. An output is due with
# the reference's late arrival for setup and its early one for hold, so
# there the earliest late and the latest early arrival stand in. Input
# delays are only added, never replaced, because the timer fails some time
# after a referenced input delay is removed.
set tolerance $::env(REFERENCE_TOLERANCE)
set input_budgets {}
set references $output_references
set text [open $effective]
while {[gets $text line] >= 0} {
  if {![regexp {^set_input_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
        $line -> clock reference]} continue
  if {[dict exists $references $clock] && [dict get $references $clock] ne $reference} {
    error "budgets on $clock count from two registers"
  }
  dict set references $clock $reference
  if {![string match "* -add_delay *" $line]} {
    regsub {^(set_\S+_delay \S+)} $line {\1 -add_delay} line
  }
  dict lappend input_budgets $clock $line
}
close $text

proc add_budgets {lines pins reference} {
  foreach pin $pins {
    if {$pin eq $reference} continue
    set words [string map {\\ \\\\ & \\&} "-reference_pin \[get_pins \{$pin\}\]"]
    foreach line $lines {
      regsub -- {-reference_pin \[get_pins \{[^\}]+\}\]} $line $words line
      eval $line
    }
  }
}

set picked_arrivals {}
dict for {clock reference} $references {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[in_placement [name $pin]] ne "" || [get_property $cell is_memory]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    lappend sinks [list [name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks { expr {([lindex $sink 1] + [lindex $sink 2]) / 2} }]] \
    / [llength $sinks]}]

  # Earliest and latest arrivals of each kind
  set candidates 0
  set extremes {}
  foreach sink $sinks {
    lassign $sink pin early late
    if {abs(($early + $late) / 2 - $mean) > $tolerance} continue
    incr candidates
    foreach {key time sign} [list earliest_early $early 1 latest_late $late -1 earliest_late $late 1 latest_early $early -1] {
      if {![dict exists $extremes $key] || $sign * $time < $sign * [lindex [dict get $extremes $key] 1]} {
        dict set extremes $key [list $pin $time]
      }
    }
  }
  if {!$candidates} {
    error "no register of $clock within $tolerance ps of the mean clock arrival"
  }
  lassign [dict get $extremes earliest_early] earliest early
  lassign [dict get $extremes latest_late] latest late
  lassign [dict get $extremes earliest_late] output_setup output_setup_late
  lassign [dict get $extremes latest_early] output_hold output_hold_early
  if {[dict exists $input_budgets $clock]} {
    add_budgets [dict get $input_budgets $clock] [lsort -unique [list $earliest $latest]] $reference
  }
  if {[dict exists $output_arrivals $clock]} {
    dict set picked_arrivals $clock [list $output_setup_late $output_hold_early]
  }
  record reference $clock $reference [format %.2f $mean] $tolerance $candidates \
    $earliest [format %.2f $early] $latest [format %.2f $late] \
    $output_setup [format %.2f $output_setup_late] $output_hold [format %.2f $output_hold_early]
}
set output_arrivals $picked_arrivals
set_output_budgets $output_arrivals

foreach {side check} {max setup min hold} {
  set worst [worst_path [find_timing_paths -path_delay $side -group_path_count 1]]
  if {$worst eq ""} {
    error "no $check paths over the reference picks"
  }
  lassign $worst slack startpoint endpoint
  record pick_slack $check [format %.2f $slack] $startpoint $endpoint
}

record end [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
