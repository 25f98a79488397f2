# One register path timed in full, flat under named placements or in the tile alone

set report [open $::env(REPORT).new w]

proc record {args} {
  puts $::report [join $args \t]
}

if {$::env(TOP_NETLIST) ne ""} {
  source flow/flat_open.tcl
  set prefixes [lmap placement $::env(PLACEMENTS) { string cat $placement / }]
  if {![llength $prefixes]} {
    set prefixes [list ""]
  }

  # A path of the top into an output may count its budget from another
  # register, such as the sign-off's pick.
  if {[info exists ::env(PATH_REFERENCE)] && $::env(PATH_REFERENCE) ne ""} {
    set pin [get_pins $::env(PATH_REFERENCE)]
    set clock [name [lindex [get_property $pin clocks] 0]]
    dict set output_references $clock [name $pin]
    dict set output_arrivals $clock [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    set_output_budgets $output_arrivals
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_verilog $::env(TILE_NETLIST)
  link_design $::env(TILE_MASTER)
  if {[info exists ::env(TIMING_OPTIONS)] && $::env(TIMING_OPTIONS) ne ""} {
    source $::env(TIMING_OPTIONS)
  }
  record mode $::env(SIGNOFF_MODE)
  record corner $::env(CORNER)

  # Parasitics, constraints, then the parasitics again, as the flow reads them
  read_spef $::env(TILE_SPEF)
  set ::clock_tree_built 1
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(TILE_SPEF)
  foreach clock [all_clocks] {
    record clock [get_full_name $clock] [get_property $clock period] [get_property $clock is_propagated]
  }
  set prefixes [list ""]
}
record timing_options $::env(TIMING_OPTIONS)

proc report_path {from to} {
  with_output_to_variable text {
    report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
      -fields {input_pins slew capacitance} -digits 3 -no_line_splits
  }
  return $text
}

# The path under each prefix, as one report each
foreach prefix $prefixes {
  set from [get_cells -quiet $prefix$::env(PATH_FROM)]
  set to [get_pins -quiet $prefix$::env(PATH_TO)]
  if {$to eq "" && $prefix eq ""} {
    set to [get_ports -quiet $::env(PATH_TO)]
  }
  if {$from eq "" || $to eq ""} {
    error "no $prefix$::env(PATH_FROM) or no $prefix$::env(PATH_TO)"
  }
  record path $prefix
  puts $::report [report_path $from $to]
  record end_path $prefix
}

# An output of the top, with its budget as the sign-off counts it (above)
# and as the router's timer counts it from the reference pin
if {$prefixes eq [list ""] && [info exists output_budgets]} {
  set port $::env(PATH_TO)
  set budgets [lsearch -all -inline -index 3 -exact $output_budgets $port]
  if {[llength $budgets]} {
    set clock [lindex $budgets 0 0]
    set reference [dict get $output_references $clock]
    lassign [dict get $output_arrivals $clock] late early
    unset_output_delay -clock [get_clocks $clock] [get_ports $port]
    foreach budget $budgets {
      lassign $budget clock side delay
      record output_budget $port $clock $side $delay $reference [format %.3f $late] [format %.3f $early]
      set_output_delay $delay -clock [get_clocks $clock] -$side -add_delay -reference_pin [get_pins $reference] \
        [get_ports $port]
    }
    record path "" router
    puts $::report [report_path [get_cells $::env(PATH_FROM)] [get_ports $port]]
    record end_path "" router
  }
}

close $report
file rename -force $::env(REPORT).new $::env(REPORT)
