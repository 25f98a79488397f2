# Standalone constraints of one level and mode, from its final database

# Corners
# The reference register of the port budgets is the one nearest the mean
# clock arrival at every corner loaded. Sign-off picks one a corner, so a
# view written at the slow corner alone took a register 5 ps off the fast
# corner's mean and read hold 5 ps apart there. With both corners loaded the
# pick is the register that stays nearest the mean at both.
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT)

# The port budgets count from the register nearest the mean clock arrival,
# so the extracted wires and the built tree must be in place before the
# constraints are read, as at sign-off.
read_spef -corner slow [file rootname $::env(INPUT)].spef
read_spef -corner fast [file rootname $::env(INPUT)].spef
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  if {[regexp -line {^\[WARNING STA-\d+\] .* not found\.$} $messages line]} {
    error "$sdc: $line"
  }
}
set_propagated_clock [all_clocks]

set written $::env(OUTPUT).written
write_sdc -no_timestamp $written

# Cleanup
# The timer's banner goes, and the units come first, because the SRAM
# views are in ns and pF and a reader would take its units from whichever
# library it reads first. A derate written without a type stands for both
# cell and net delays in OpenSTA only, so it is spelt out.
set text [open $written]
set lines {}
set body 0
while {[gets $text line] >= 0} {
  if {[string match "current_design *" $line]} {
    set body 1
  }
  if {!$body} continue
  # With two corners loaded the timer names the slow corner's library in
  # each driving cell, which a session of another corner cannot find.
  regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
  if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> side value]} {
    lappend lines "set_timing_derate $side $value -cell_delay" "set_timing_derate $side $value -net_delay"
    continue
  }
  lappend lines $line
}
close $text
file delete $written

# Checks
# Every port budget must count from a register clock pin, and the file must
# stand alone.
set unreferenced 0
foreach line $lines {
  if {[regexp {^set_(input|output)_delay } $line] && ![string match "*-reference_pin *" $line]} {
    incr unreferenced
  }
  if {[regexp {(^|[\s\[])source\s|env\(|\{/|\s/[a-z]} $line]} {
    error "written constraints do not stand alone: $line"
  }
}
if {$unreferenced} {
  error "$unreferenced port delays have no reference pin"
}
if {![llength [lsearch -all -glob $lines "*-reference_pin *"]]} {
  error "no port delay has a reference pin"
}

set mode [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "" ? $::env(SIGNOFF_MODE) : "func"}]
set sdc [open $::env(OUTPUT) w]
puts $sdc "# $::env(DESIGN), $mode mode, written from the final database by flow/write_sdc.tcl"
puts $sdc "set_units -time ps -capacitance fF"
puts $sdc [join $lines \n]
close $sdc
