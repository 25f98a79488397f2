# Lookups and records shared by the keep_all ECO stages

# The database keeps the brackets of flattened names escaped.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_iterm {pin_path} {
  if {![regexp {^(.+)/([^/]+)$} $pin_path -> name pin]} {
    error "'$pin_path' is not INSTANCE/PIN"
  }
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin_path"
  }
  return $iterm
}

# Each net by its pins, with the places and masters of their cells, so that
# a net whose pins or cells changed is found by comparison
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc is_fill {master_name} {
  regexp {^(FILLER|DECAP)} $master_name
}

# Fill in a window of 4 um each side and two rows up and down round each
# target point, taken out to open sites for new cells. Gives the count of
# fill cells taken out by cell.
proc clear_fill_near {targets} {
  set window_x [expr {round(4.0 * $::dbu)}]
  set window_y [expr {round(0.6 * $::dbu)}]
  set removed {}
  foreach inst [$::block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_fill $master_name]} continue
    set box [$inst getBBox]
    dict for {name target} $targets {
      lassign $target tx ty
      if {[$box xMax] > $tx - $window_x && [$box xMin] < $tx + $window_x &&
          [$box yMax] > $ty - $window_y && [$box yMin] < $ty + $window_y} {
        dict incr removed $master_name
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  return $removed
}

# Scan chains of the top's own flops
# Each chain is followed from its scan_in port to its scan_out port. From a
# flop's output the next link is the one scan input, or the port, that the
# net reaches directly or through buffers and inverters, which the repairs
# may have put on the way.
proc next_link {net chain} {
  set found {}
  set nets [list $net]
  set last $net
  for {set depth 0} {$depth < 64 && [llength $nets] && ![llength $found]} {incr depth} {
    set further {}
    foreach net $nets {
      set last $net
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          lappend found port
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  if {[llength $found] != 1} {
    error "chain $chain: net [$last getName] leads to [llength $found] scan links"
  }
  return [lindex $found 0]
}

proc follow_chain {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[llength $flops] < 100000} {
    set link [next_link $net $chain]
    if {$link eq "port"} {
      return $flops
    }
    lappend flops $link
    set net [[$link findITerm QN] getNet]
  }
  error "chain $chain does not end"
}

proc write_chains {file chains_of_clock} {
  set report [open $file w]
  dict for {clock chains} $chains_of_clock {
    foreach chain $chains {
      set flops [follow_chain $chain]
      set length 0.0
      set px 0
      set py [lindex [[lindex $flops 0] getLocation] 1]
      foreach flop $flops {
        lassign [$flop getLocation] x y
        set length [expr {$length + abs($x - $px) + abs($y - $py)}]
        lassign [list $x $y] px py
      }
      puts $report [format "chain %d (%s): %d flops, %.0f um, from %s to %s" $chain $clock \
        [llength $flops] [microns $length] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    }
  }
  close $report
}
