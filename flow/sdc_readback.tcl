# Written constraints read back on the routed netlist, at one corner

set start [clock milliseconds]
set report [open $::env(REPORT).new w]

proc record {args} {
  puts $::report [join $args \t]
}

record level $::env(DESIGN)
record mode $::env(SIGNOFF_MODE)
record corner $::env(CORNER)
record sdc $::env(SDC_FILES)

# Libraries, netlist and parasitics
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# Constraints
# The file is read as an integrator would, with no flow variable set, so a
# constraint that leans on one shows up here.
foreach sdc $::env(SDC_FILES) {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
      record sdc_message $line
    }
  }
}
foreach clock [all_clocks] {
  record clock [get_full_name $clock] [get_property $clock period] [get_property $clock is_propagated]
}

# Annotation
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation report"
}
record unannotated $unannotated

# Derates and case analysis as the timer holds them
set effective [file rootname $::env(REPORT)]_effective.sdc
write_sdc -no_timestamp $effective
set text [open $effective]
while {[gets $text line] >= 0} {
  if {[string match set_timing_derate* $line]} {
    record derate $line
  } elseif {[string match set_case_analysis* $line]} {
    record case $line
  }
}
close $text

# Worst setup and hold over every path group
foreach {side check} {max setup min hold} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "no $check paths"
  }
  record slack $check [format %.2f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

record end [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
