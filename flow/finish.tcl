# Fill, the final database and netlist, and the closing figures

set ::clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]

# Fill
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires over them. Each flavour's fillers close the gaps next
# to its own cells.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Written ahead of extraction, which would drop the router's patches
write_stage
set final [file rootname $::env(OUTPUT)]
write_verilog -remove_cells {FILLER* TAPCELL*} $final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $final.spef
read_extraction $final.spef
report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/final_electrical.txt
report_clock_latency -digits 1 > $::env(REPORTS)/final_clock.txt
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1 >> $::env(REPORTS)/final_clock.txt
}

# Cells by threshold voltage
# Counted over the placed cells without fill, and again without the taps,
# which the kit draws in RVT.
set counts [dict create all 0 logic 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} continue
  dict incr counts all
  dict incr counts all_$flavour
  if {[string match TAPCELL* $name]} continue
  dict incr counts logic
  dict incr counts logic_$flavour
}
set report [open $::env(REPORTS)/vt_shares.txt w]
foreach set {all logic} {
  set line [format "%-6s %6d cells" $set [dict get $counts $set]]
  foreach {flavour label} {R RVT L LVT SL SLVT} {
    set count [expr {[dict exists $counts ${set}_$flavour] ? [dict get $counts ${set}_$flavour] : 0}]
    append line [format "  %s %6d (%5.1f%%)" $label $count [expr {100.0 * $count / [dict get $counts $set]}]]
  }
  puts $report $line
  puts $line
}
close $report

report_cell_usage > $::env(REPORTS)/final_cells.txt
report_design_area
