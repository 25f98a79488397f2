# Paths of the keep_all ECO, on release 1.1's layout and on the ECO's, each
# with its own extraction: setup at SS and hold at FF, worst of each group

set ::clock_tree_built 1
source flow/top_corners.tcl
set_propagated_clock [all_clocks]
read_extraction $::env(SPEF)

set report [open $::env(REPORT) w]
puts $report [format "%-58s %9s %9s" "Paths, $::env(LABEL), slack in ps" "setup SS" "hold FF"]

proc worst {side corner args} {
  set paths [find_timing_paths -path_delay $side -corner $corner {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [format %.1f $worst]
}

proc row {label args} {
  puts $::report [format "%-58s %9s %9s" $label [worst max slow {*}$args] [worst min fast {*}$args]]
}

set keep_registers [get_cells {u_mask_store.keep*DFF_P_}]
set keep_pins [get_pins {u_tile_*/keep*}]
row "u_mask_store.buffer_data to the keep register" -from [get_cells {u_mask_store.buffer_data*}] -to [get_pins -of_objects $keep_registers -filter "direction == input && name == D"]
row "any start to the keep register" -to [get_pins -of_objects $keep_registers -filter "direction == input && name == D"]
row "keep register to the tiles' keep pins" -from $keep_registers -to $keep_pins
row "CONTROL\[0\] to its synchronizer" -from [get_cells {u_ring_node.control_hold*}] -to [get_cells {u_ring_node.u_hold_sync.meta*}]
row "response register, bit 1" -to [get_pins {u_ring_node.response_flit[1]*/D}]
set keep_all_ring [get_cells -quiet {u_ring_node.control_keep_all*}]
if {[llength $keep_all_ring]} {
  row "CONTROL\[1\] to its synchronizer" -from $keep_all_ring -to [get_cells {u_ring_node.u_keep_all_sync.meta*}]
  row "CONTROL\[1\] register input" -to [get_pins -of_objects $keep_all_ring -filter "direction == input && name == D"]
  row "synchronizer, first to second stage" -from [get_cells {u_ring_node.u_keep_all_sync.meta*}] -to [get_cells {u_ring_node.u_keep_all_sync.q*}]
  row "synchronizer to the tiles' keep pins" -from [get_cells {u_ring_node.u_keep_all_sync.q*}] -to $keep_pins
  row "scan hops into and out of the new registers" -through [get_pins {u_ring_node.control_keep_all*/SI u_ring_node.u_keep_all_sync.*/SI u_ring_node.in_flit[20]*/SI u_mask_store.hit_second_q*/SI}]
}
close $report
