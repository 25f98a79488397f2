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
