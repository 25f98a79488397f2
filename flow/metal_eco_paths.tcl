# Paths through a metal fix's new nets: setup at SS and hold at FF, worst of
# each endpoint, on the fix's own extraction

set ::clock_tree_built 1
source flow/top_corners.tcl
set_propagated_clock [all_clocks]
read_extraction $::env(SPEF)

set nets [get_nets -quiet eco_*]
if {[llength $nets] == 0} {
  error "no net of the fix (eco_*) in $::env(INPUT)"
}
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set report [open $::env(REPORT) w]
puts $report "Paths through the fix's [llength $nets] nets, $mode mode, slack in ps"
puts $report [format "%-62s %9s %9s" endpoint "setup SS" "hold FF"]

proc slack_of {side corner pin} {
  set paths [find_timing_paths -path_delay $side -corner $corner -through $::nets -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

set endpoints {}
foreach path [find_timing_paths -path_delay max -corner slow -through $nets -group_path_count 200 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set worst_setup 1e9
set worst_hold 1e9
foreach endpoint [lsort -unique $endpoints] {
  set setup [slack_of max slow $endpoint]
  set hold [slack_of min fast $endpoint]
  puts $report [format "%-62s %9s %9s" $endpoint $setup $hold]
  if {$setup ne "-"} { set worst_setup [expr {min($worst_setup, $setup)}] }
  if {$hold ne "-"} { set worst_hold [expr {min($worst_hold, $hold)}] }
}
puts $report [format "%-62s %9.1f %9.1f" worst $worst_setup $worst_hold]
close $report
