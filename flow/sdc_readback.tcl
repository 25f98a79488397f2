# Written constraints read back on the routed netlist, at one corner

set start [clock milliseconds]
set report [open $::env(REPORT).new w]

proc record {args} {
  puts $::report [join $args \t]
}

proc record_messages {kind text} {
  puts -nonewline $text
  foreach line [split $text \n] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
      record $kind $line
    }
  }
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
record netlist $::env(NETLIST)
record spef $::env(SPEF)
with_output_to_variable messages { read_spef $::env(SPEF) }
record_messages spef_message $messages

# Constraints
# The file is read as an integrator would, with no flow variable set, so a
# constraint that leans on one shows up here.
foreach sdc $::env(SDC_FILES) {
  with_output_to_variable messages { read_sdc $sdc }
  record_messages sdc_message $messages
}
foreach clock [all_clocks] {
  record clock [get_full_name $clock] [get_property $clock period] [get_property $clock is_propagated]
}

# Annotation
# A driver counts only where its net has loads, because the extraction
# leaves out the nets of unused outputs (a full adder's CON, for example).
# A loaded net without parasitics means that the netlist and the extraction
# are of different layouts.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> whole]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read the parasitic annotation report"
}
set listed 0
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr listed
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    incr unannotated
    record unannotated_driver $name
  }
}
if {$listed != $whole + $partial} {
  error "the parasitic annotation report lists $listed drivers, not [expr {$whole + $partial}]"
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
