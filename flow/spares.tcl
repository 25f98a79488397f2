# Spare cell islands, placed in the sites that the legal placement leaves
# free, ahead of the clock tree. Every other cell is locked while the
# islands are legalized, so that none of them moves: islands dropped into
# the placement before its legalization pushed the beat control and ring
# node registers aside, and the clock tree came out 250 ps worse at SS.

source flow/open.tcl

set db [ord::get_db]

# Island mix
# The 7.5-track library has no 2:1 mux, so AO22 with one of the inverters
# stands in for it.
set island_cells {
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R
  nor1 NOR2x1_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R
  oai OAI21x1_ASAP7_75t_R
  xor XOR2x1_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R
}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

proc clock_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on clock port $port"
  }
  return [$bterm getNet]
}

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [microns [expr {$sum_x / [llength $insts]}]] [microns [expr {$sum_y / [llength $insts]}]]
}

# One island: its cells side by side from the site, with its own tie cells,
# whose nets take other names than the cells, as a netlist needs.
# The flops' data, scan input and scan enable are tied low, the NOR, OAI
# and XOR inputs high and the other gate inputs low. Outputs stay open. The
# flops go on the clock port's net, so that the tree builder balances them
# with the other registers: the port budgets count from the mean arrival of
# every register, and flops hung on the tree afterwards, some of them near
# its root at 7 to 22 ps against some 400 ps for the rest, left the hold
# repair 3,800 to 5,200 buffers at the top instead of 2,500. The
# gates and ties are dont_touch so that no repair sizes, buffers or removes
# them; the flops are left free, because the tree builder stops on a
# dont_touch sink.
proc build_island {name x y clock} {
  set x_dbu [expr {round($x * $::dbu)}]
  set y_dbu [expr {round($y * $::dbu)}]
  set low_cell [odb::dbInst_create $::block [master TIELOx1_ASAP7_75t_R] spare_${name}_low]
  set high_cell [odb::dbInst_create $::block [master TIEHIx1_ASAP7_75t_R] spare_${name}_high]
  set low [odb::dbNet_create $::block spare_${name}_zero]
  set high [odb::dbNet_create $::block spare_${name}_one]
  [$low_cell findITerm L] connect $low
  [$high_cell findITerm H] connect $high
  set insts [list $low_cell $high_cell]
  foreach {role cell} $::island_cells {
    set inst [odb::dbInst_create $::block [master $cell] spare_${name}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect [clock_net $clock]
      } elseif {$role in {nor0 nor1 oai xor}} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    lappend insts $inst
  }
  foreach inst $insts {
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus PLACED
    set x_dbu [expr {$x_dbu + [[$inst getMaster] getWidth]}]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  lappend ::islands [list $name $x $y $clock [llength $insts]]
}

set islands {}
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

if {[$block findBTerm ring_clk] ne "NULL"} {
  # Top
  # Two islands beside the ring node's ring_clk registers, on ring_clk, and
  # two beside the beat control registers. The rest follow the top's own
  # logic until every cell is within the radius of an island, which leaves
  # room under the 60 um rule for legalizing and for the cells that the
  # clock tree and the repairs add later.
  set radius 45.0
  set ring_side [get_cells -quiet [all_registers -clock ring_clk]]
  set beat_control {}
  foreach cell [all_registers -clock clk] {
    set name [get_full_name $cell]
    if {[regexp {^(u_score_in\.(score_ready|free_credits|credit_overflow|beat_stalled)|u_grad_out\.grad_valid|u_ring_node\.)} $name]} {
      lappend beat_control [$block findInst $name]
    }
  }
  set ring_insts {}
  foreach cell $ring_side {
    lappend ring_insts [$block findInst [get_full_name $cell]]
  }
  if {[llength $ring_insts] == 0 || [llength $beat_control] == 0} {
    error "no ring node or beat control registers found"
  }
  lassign [centre $ring_insts] ring_x ring_y
  lassign [centre $beat_control] beat_x beat_y
  set seeds [list [list ring0 $ring_x [expr {$ring_y + 1.08}] ring_clk] [list ring1 $ring_x [expr {$ring_y - 1.08}] ring_clk] \
    [list beat0 $beat_x [expr {$beat_y + 1.08}] clk] [list beat1 $beat_x [expr {$beat_y - 1.08}] clk]]

  set work [file rootname $::env(OUTPUT)]_sites
  set file [open $work.cells w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    puts $file [format "%.3f %.3f" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  close $file
  set file [open $work.seeds w]
  foreach seed $seeds {
    puts $file [format "%.3f %.3f" [lindex $seed 1] [lindex $seed 2]]
  }
  close $file
  puts [exec python3 flow/spare_sites.py --cells $work.cells --seeds $work.seeds --radius $radius --out $work.txt]

  foreach seed $seeds {
    build_island {*}$seed
  }
  set file [open $work.txt]
  set number 0
  while {[gets $file line] >= 0} {
    lassign $line x y
    build_island [format "i%02d" $number] $x $y clk
    incr number
  }
  close $file
} else {
  # Tile: one island at the centre of each quadrant of the core
  set half_x [expr {($core_x1 - $core_x0) / 2.0}]
  set half_y [expr {($core_y1 - $core_y0) / 2.0}]
  foreach {name column row} {sw 0 0 se 1 0 nw 0 1 ne 1 1} {
    build_island $name [expr {$core_x0 + ($column + 0.5) * $half_x}] [expr {$core_y0 + ($row + 0.5) * $half_y}] clk
  }
}

# Legalization of the islands alone
set places {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name place} $places {
  set inst [$block findInst $name]
  $inst setPlacementStatus [lindex $place 2]
  if {[$inst getLocation] ne [lindex $place 0] || [$inst getOrient] ne [lindex $place 1]} {
    error "legalizing the islands moved $name"
  }
}
check_placement -verbose

# Record
set report [open $::env(REPORTS)/spares.txt w]
puts $report [format "%-8s %-9s %10s %10s %6s" island clock x_um y_um cells]
set total 0
foreach island $islands {
  lassign $island name x y clock count
  puts $report [format "%-8s %-9s %10.2f %10.2f %6d" $name $clock $x $y $count]
  incr total $count
}
puts $report "[llength $islands] islands, $total cells"
close $report
puts "spares: [llength $islands] islands, $total cells"

write_stage
