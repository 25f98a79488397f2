# Libraries, the stage's input and the constraints

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

if {[file extension $::env(INPUT)] eq ".v"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(INPUT)
  link_design $::env(DESIGN)
} else {
  read_db $::env(INPUT)
}

# A constraint that names nothing is only a warning to the timer, so the
# stage stops on it here.
foreach sdc $::env(SDC_FILES) {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  if {[regexp -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]} {
    error "$sdc: a constraint matches nothing"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Via resistance
# The extraction rules give the cut layers no resistance, and long top paths
# then read about 11 ps faster than in sign-off. The cuts take the kit's via
# resistances from its RC settings, V9 that of V8, which it leaves out.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $::env(REPORTS)

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc write_stage {} {
  write_db $::env(OUTPUT)
  write_def [file rootname $::env(OUTPUT)].def
}

# Parasitics, then the constraints again
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. Read ahead of the wires, they
# pick it on a database without parasitics, so they are read again once the
# extraction is in, and the extraction once more after them, because a load
# set after an arrival is timed wrongly until the parasitics are read again.
proc read_extraction {spef} {
  read_spef $spef
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  foreach port [get_ports -quiet $::free_ports] {
    unset_case_analysis $port
  }
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# Hold repair
# Asked for a margin, the router's hold repair also pads every end that
# meets hold by less than an allowance of its own (the repair options),
# which took 2,300 buffers for 17 failing ends in one pass at the top. The
# margin is therefore added to the hold uncertainty for the repair, which
# then mends only the ends that miss.
if {[info exists ::env(REPAIR_OPTIONS)]} {
  source $::env(REPAIR_OPTIONS)
}
set hold_uncertainty ""
foreach sdc $::env(SDC_FILES) {
  set file [open $sdc]
  regexp {set_clock_uncertainty -hold ([0-9.]+)} [read $file] -> hold_uncertainty
  close $file
}
if {$hold_uncertainty eq ""} {
  error "no hold uncertainty in $::env(SDC_FILES)"
}

proc repair_misses_of_hold {margin args} {
  if {[info exists ::hold_margin_without_padding]} {
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $margin}] [all_clocks]
    repair_timing -hold -hold_margin $::hold_margin_without_padding {*}$args
    set_clock_uncertainty -hold $::hold_uncertainty [all_clocks]
  } else {
    repair_timing -hold -hold_margin $margin {*}$args
  }
}
