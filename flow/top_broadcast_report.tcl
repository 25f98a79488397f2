# Worst setup slack at SS of the statistics and keep broadcast into each tile, on the final layout

define_corners slow
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(SLOW_MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(INPUT)].spef
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set block [ord::get_db_block]

# Tiles west to east, south tile first
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "abt_tile"} {
    lassign [$inst getLocation] x y
    lappend tiles [list $x $y [$inst getName]]
  }
}
set tiles [lsort -integer -index 0 [lsort -integer -index 1 $tiles]]

set report [open $::env(REPORT) w]
puts $report "Broadcast into each tile at SS, ps: worst setup slack to stat_l, stat_d and keep"
puts $report [format "%-10s %9s %9s %9s  %s" tile x_um y_um slack "worst path"]
foreach tile $tiles {
  lassign $tile x y name
  set pins [get_pins "$name/stat_l[*] $name/stat_d[*] $name/keep[*]"]
  set path [lindex [find_timing_paths -to $pins -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "broadcast report: no path into $name"
  }
  puts $report [format "%-10s %9.3f %9.3f %9.1f  %s -> %s" $name [expr {$x / double([$block getDbUnitsPerMicron])}] \
    [expr {$y / double([$block getDbUnitsPerMicron])}] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
