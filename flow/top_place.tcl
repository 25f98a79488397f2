# abt_top global placement, port buffers and design repair

source flow/open.tcl

# Blocks
# The floorplan placed the tiles and SRAMs; they must not move from here on.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# Anchors
# Three groups of registers are placed where the data flow puts them and held
# there through global placement, so that the logic between them follows;
# detailed placement may then move them a little.
#   beat control  credits, score_ready, grad_valid and the ring node's
#                 core-side counters, in the strip and the channel foot under
#                 the control pins
#   core reset    the core reset synchronizer, at the channel crossing in
#                 the middle of the tile array
#   ring side     the ring node's ring_clk registers, at the west end next
#                 to the ring pins
# The core reset reaches every tile, the SRAM enables and the ready ports of
# all three edges within one cycle. Held in the south strip, its synchronizer
# sat 114 um from the bypass mux at the root of that tree, which cost the
# stat_wr_ready and tile reset paths about 60 ps.
# Regions would not serve: the placer keeps every other cell out of them.
proc registers_of {clock patterns} {
  set found {}
  foreach cell [all_registers -clock $clock] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found [$::block findInst $name]
        break
      }
    }
  }
  return $found
}

proc anchor {name box cells} {
  lassign $box x0 y0 x1 y1
  set queue [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
  foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$::block getRows]] {
    set bbox [$row getBBox]
    if {[$bbox yMin] < $y0 || [$bbox yMax] > $y1 || [$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {max($x0, [$bbox xMin] + 2 * $site)}]
    set x [expr {[$bbox xMin] + (($x - [$bbox xMin] + $site - 1) / $site) * $site}]
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > min($x1, [$bbox xMax] - 2 * $site)} {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$bbox yMin]
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width + $site}]
      set queue [lrange $queue 1 end]
    }
  }
  if {[llength $queue]} {
    error "anchor $name: [llength $queue] of [llength $cells] registers do not fit"
  }
  puts [format "anchor %s: %d registers in (%.1f %.1f) (%.1f %.1f) um" $name [llength $cells] \
    {*}[lmap v $box {microns $v}]]
}

# Tiles that frame the anchors
# The north row stands over the western columns. The channel between the
# last north column and the next one east runs from the south edge up to
# the hub.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "abt_tile"} {
    lappend tiles [concat [$inst getLocation] [list $inst]]
  }
}
set tiles [lsort -integer -index 0 [lsort -integer -index 1 $tiles]]
set south_y [lindex [lsort -integer -index 1 $tiles] 0 1]
set south_row {}
set north_row {}
foreach tile $tiles {
  if {[lindex $tile 1] == $south_y} {
    lappend south_row $tile
  } else {
    lappend north_row $tile
  }
}
set hub_west_x [lindex $north_row end 0]
set column_east_index [expr {[lsearch -integer -index 0 $south_row $hub_west_x] + 1}]
set hub_west_column [[lindex [lsearch -inline -integer -index 0 $south_row $hub_west_x] 2] getBBox]
set hub_east_column [[lindex $south_row $column_east_index 2] getBBox]
set north_west [[lindex $north_row 0 2] getBBox]
set north_hub_column [[lindex $north_row end 2] getBBox]
set core [$block getCoreArea]

set beat_control [registers_of clk {
  u_score_in.score_ready* u_score_in.free_credits* u_score_in.credit_overflow* u_score_in.beat_stalled*
  u_grad_out.grad_valid* u_ring_node.*
}]
anchor beat_control [list [expr {[$hub_west_column xMax] - round(10 * $dbu)}] [$core yMin] \
  [expr {[$hub_east_column xMin] + round(10 * $dbu)}] [expr {[$hub_east_column yMin] + round(12 * $dbu)}]] $beat_control

set core_reset [registers_of clk {u_core_reset_sync.*}]
anchor core_reset [list [$hub_west_column xMax] [$hub_west_column yMax] [$hub_east_column xMin] [$north_hub_column yMin]] $core_reset

set ring_side [registers_of ring_clk *]
anchor ring_side [list [$core xMin] [$north_west yMin] [$north_west xMin] [$core yMax]] $ring_side

# Placement
# The top's own cells fill a few percent of the free core, so a moderate
# density keeps each group near the pins and blocks it serves instead of
# spreading it over the strip and channels.
global_placement -timing_driven -density 0.55
foreach inst [concat $beat_control $core_reset $ring_side] {
  $inst setPlacementStatus PLACED
}

# Port buffers
# scan_en and test_mode are held by case analysis in the functional mode,
# which buffer_ports skips. repair_design -case_ports builds their trees.
# Every clocked input needs about 45 ps from its port to its register at the
# fast corner, because its minimum delay counts from the reference
# register's early arrival and the OCV of the whole tree stands between the
# two. The inputs' own buffers are therefore the kit's slowest hold cell,
# which gives most of it in the cell that each port has anyway.
set delay_cell [get_lib_cells */HB4xp67_ASAP7_75t_R]
unset_dont_use $delay_cell
buffer_ports -inputs -buffer_cell HB4xp67_ASAP7_75t_R
set_dont_use $delay_cell
buffer_ports -outputs
estimate_parasitics -placement
repair_design -case_ports
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_stage
