# Clock tree

source flow/corners.tcl

# Port buffers
# Every input but the clock reaches its loads through one buffer of its own,
# so that the tile presents one known load to the top.
set buffered 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} continue
  set base [regsub -all {[][]} $name _]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
    -buffer_name ${base}_buffer -net_name ${base}_buffered
  incr buffered
}
puts "port buffers: $buffered inputs"

# Limits
# Slew and load repair ahead of the tree also gives scan_en its buffer tree.
estimate_parasitics -placement
repair_design
detailed_placement

# Tree
# LVT buffers keep the insertion delay, and the part of it that the 5%
# derates do not cancel, short. Skew is bounded well inside the 30 ps that
# the port registers may stand from the mean arrival, so the tree spends none
# of it on data paths. Leaf clusters of 24 registers keep the slew at the
# clock pins near 35 ps at the slow corner. The skew bound comes with the
# tool options.
# A speed grade may name another flavour for the tree's buffers
# (CLOCK_BUFFER_VT: L or SL).
set cts_tool_options {}
if {[info exists ::env(CTS_OPTIONS)]} {
  source $::env(CTS_OPTIONS)
}
set vt L
if {[info exists ::env(CLOCK_BUFFER_VT)] && $::env(CLOCK_BUFFER_VT) ne ""} {
  set vt $::env(CLOCK_BUFFER_VT)
}
clock_tree_synthesis \
  -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt] \
  -root_buf BUFx12_ASAP7_75t_$vt \
  -sink_clustering_size 24 \
  {*}$cts_tool_options

detailed_placement
check_placement -verbose

# Tree figures
# The port delays count from the mean clock arrival once the tree stands, so
# the constraints are read again for the stage's timing.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
foreach port [get_ports -quiet scan_en] {
  unset_case_analysis $port
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree $::env(REPORTS)/cts_tree.txt
report_clock_latency -digits 1 > $tree
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1 >> $tree
}
report_cell_usage -verbose >> $tree
report_corners cts

write_stage
