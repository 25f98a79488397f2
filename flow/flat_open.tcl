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
