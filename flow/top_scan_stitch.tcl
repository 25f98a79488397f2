# abt_top scan stitching by location, after global placement

source flow/open.tcl

set db [ord::get_db]
set max_chain 2000
set column_width 1.5

# Chains of the top's own flops by clock port. With N tiles, chains 0 to
# 4N - 1 run through the tiles and are wired in the netlist already; the
# top's four clk chains and its ring_clk chain follow.
set scan_chains 0
foreach term [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$term getName]]} {
    incr scan_chains
  }
}
set tile_chains [expr {$scan_chains - 5}]
set chains_of_clock [list clk [list $tile_chains [expr {$tile_chains + 1}] [expr {$tile_chains + 2}] \
  [expr {$tile_chains + 3}]] ring_clk [list [expr {$tile_chains + 4}]]]

# A chain must not end on a synchronizer's first stage, whose output the
# scan-out path would then time as a crossing.
set sync_first_stage {*.meta*}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Cells that drive nothing once a tie is taken off a port
proc remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne "" && [$net getITermCount] == 1 && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
}

# Serpentine over columns of the given width, eastward or westward
proc column_order {members direction} {
  set columns {}
  foreach member $members {
    lassign $member x y
    dict lappend columns [expr {int(floor($x / $::column_width))}] $member
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -real -index 1 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

# Scan flops by clock
set flops_of_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $chains_of_clock $root]} {
    error "[$inst getName] is clocked from '$root', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_of_clock $root [list [microns $x] [microns $y] $inst]
}

# Chains by band
# Each clock's flops are cut into as many bands as it has chains, from the
# south, with equal counts. A chain runs east over the lower half of its
# band and comes back west over the upper half, so both of its ends face
# the scan pins on the west edge.
set summary {}
dict for {clock chains} $chains_of_clock {
  set flops [dict get $flops_of_clock $clock]
  set total [llength $flops]
  set count [llength $chains]
  if {$total > $count * $max_chain} {
    error "$total $clock flops do not fit $count chains of $max_chain"
  }
  set by_height [lsort -real -index 1 [lsort -real -index 0 $flops]]
  set start 0
  foreach chain $chains {
    set index [lsearch $chains $chain]
    set size [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set band [lrange $by_height $start [expr {$start + $size - 1}]]
    incr start $size

    set middle [lindex $band [expr {$size / 2}] 1]
    set lower {}
    set upper {}
    foreach member $band {
      if {[lindex $member 1] < $middle} {
        lappend lower $member
      } else {
        lappend upper $member
      }
    }
    set order [concat [column_order $lower east] [column_order $upper west]]

    # A synchronizer's first stage at the end trades places with the last
    # flop that is not one.
    set last [expr {[llength $order] - 1}]
    for {set tail $last} {$tail > 0} {incr tail -1} {
      if {![string match $sync_first_stage [[lindex $order $tail 2] getName]]} {
        break
      }
    }
    if {$tail != $last} {
      set order [concat [lrange $order 0 [expr {$tail - 1}]] [lrange $order [expr {$tail + 1}] end] \
        [list [lindex $order $tail]]]
    }

    # Stitch
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $input connect $previous
    }
    set length 0.0
    set px 0.0
    set py [lindex $order 0 1]
    foreach member $order {
      lassign $member x y flop
      connect_pin $flop SI $previous
      set iterm [$flop findITerm QN]
      set previous [$iterm getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        $iterm connect $previous
      }
      set length [expr {$length + abs($x - $px) + abs($y - $py)}]
      lassign [list $x $y] px py
    }

    # The chain's output takes the place of the constant that the RTL
    # drives on scan_out.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$output getNet]
    set driver [driver_of $port_net]
    if {$driver ne ""} {
      $driver disconnect
      remove_if_unused [$driver getInst]
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    connect_pin $buffer A $previous
    connect_pin $buffer Y $port_net
    lassign [[lindex $order end 2] getLocation] bx by
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED

    lappend summary [format "chain %d (%s): %d flops, %.0f um, from %s to %s" $chain $clock \
      [llength $order] $length [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
  }
}

set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

global_connect
write_stage
