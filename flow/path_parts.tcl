# One register path timed in full, flat under named placements or in the tile alone

set report [open $::env(REPORT).new w]

proc record {args} {
  puts $::report [join $args \t]
}

if {$::env(TOP_NETLIST) ne ""} {
  source flow/flat_open.tcl
  set prefixes [lmap placement $::env(PLACEMENTS) { string cat $placement / }]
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

# The path under each prefix, as one report each
foreach prefix $prefixes {
  set from [get_cells -quiet $prefix$::env(PATH_FROM)]
  set to [get_pins -quiet $prefix$::env(PATH_TO)]
  if {$from eq "" || $to eq ""} {
    error "no $prefix$::env(PATH_FROM) or no $prefix$::env(PATH_TO)"
  }
  with_output_to_variable text {
    report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
      -fields {input_pins slew capacitance} -digits 3 -no_line_splits
  }
  record path $prefix
  puts $::report $text
  record end_path $prefix
}

close $report
file rename -force $::env(REPORT).new $::env(REPORT)
