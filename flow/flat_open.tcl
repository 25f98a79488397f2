# The top linked flat, with the routed tile under every placement and its constraints

proc name {object} {
  get_full_name $object
}

# Libraries
# The SRAMs have a typical view only, which every corner reads.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Netlists
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)

# The router's own timer settings, which its commands alone can give
if {[info exists ::env(TIMING_OPTIONS)] && $::env(TIMING_OPTIONS) ne ""} {
  source $::env(TIMING_OPTIONS)
}

record mode $::env(SIGNOFF_MODE)
record corner $::env(CORNER)
set placements [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(TILE_MASTER)" *] { name $cell }]]
foreach placement $placements {
  record placement $placement
}

set placement_names {}
foreach placement $placements {
  dict set placement_names $placement 1
}

proc in_placement {name} {
  set first [lindex [split $name /] 0]
  if {$first ne $name && [dict exists $::placement_names $first]} {
    return $first
  }
  return ""
}

# Parasitics
# The tile's extraction is read once for every placement, under its name.
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach placement $::placements {
    read_spef -path $placement $::env(TILE_SPEF)
  }
}
read_parasitics

# Constraints
# The port budgets count from the mean clock arrival at the registers, which
# the sign-off takes over the top's own registers, the tiles and SRAMs being
# blocks there. Flat, the tiles' registers would pull the mean some way down
# their trees, so while the constraints are read the register query leaves
# them and the SRAMs out.
set ::clock_tree_built 1
rename all_registers all_registers_of_design
proc all_registers {args} {
  lmap object [all_registers_of_design {*}$args] {
    if {[catch {get_property $object instance} cell]} {
      set cell $object
    }
    if {[in_placement [name $object]] ne "" || [get_property $cell is_memory]} continue
    set object
  }
}
foreach sdc $::env(SDC_FILES) {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
      record sdc_message $sdc $line
    }
  }
}
rename all_registers {}
rename all_registers_of_design all_registers
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  record clock [name $clock] [get_property $clock period] [get_property $clock is_propagated]
}

# A load set after the first arrival query would not reach the nets that
# the timer has already reduced, so the parasitics are read again.
read_parasitics

# Output budgets
# The sign-off's timer counts an output budget from its reference register's
# late clock arrival for setup and early one for hold, and credits no clock
# path that the register shares with the launching one. The router's timer
# takes the early arrival for setup and the late one for hold, less that
# credit, which put stat_wr_ready 36.5 ps under the sign-off at the 12-tile
# top (run 33). So each output budget is set again on its clock alone, less
# the reference's arrival on its side. Both timers read input budgets alike.
set written [file rootname $::env(REPORT)].outputs.sdc
write_sdc $written
set output_budgets {}
set output_references {}
set text [open $written]
while {[gets $text line] >= 0} {
  if {![string match "set_output_delay *" $line]} continue
  if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(max|min) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
        $line -> delay clock side reference port]} {
    error "cannot read the output budget: $line"
  }
  if {[dict exists $output_references $clock] && [dict get $output_references $clock] ne $reference} {
    error "output budgets on $clock count from two registers"
  }
  dict set output_references $clock $reference
  lappend output_budgets [list $clock $side $delay $port]
}
close $text
file delete $written

# Arguments: for each clock, the late and the early arrival to count from.
proc set_output_budgets {arrivals} {
  set cleared {}
  foreach budget $::output_budgets {
    lassign $budget clock side delay port
    if {![dict exists $cleared "$clock $port"]} {
      unset_output_delay -clock [get_clocks $clock] [get_ports $port]
      dict set cleared "$clock $port" 1
    }
  }
  foreach budget $::output_budgets {
    lassign $budget clock side delay port
    lassign [dict get $arrivals $clock] late early
    set arrival [expr {$side eq "max" ? $late : $early}]
    set_output_delay [expr {$delay - $arrival}] -clock [get_clocks $clock] -$side -add_delay [get_ports $port]
  }
}

set output_arrivals {}
dict for {clock reference} $output_references {
  set pin [get_pins $reference]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  dict set output_arrivals $clock [list $late $early]
  record output_reference $clock $reference [format %.3f $late] [format %.3f $early]
}
set_output_budgets $output_arrivals
