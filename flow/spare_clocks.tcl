# Spare flops onto the clock trees: each joins the nearest net of its
# island's clock that no clock gate stands ahead of, so that a fix that
# takes one needs no clock wire. The ungated leaves alone lie too far from
# most islands at the top (up to 276 um), where the unbuffered wire slowed
# their leaves and cost 1,100 hold buffers; any net of the ungated tree
# lies within a few tens of microns, and a flop's pin and wire there add
# about a picosecond to the tree.

source flow/open.tcl

# The clock port that a net's tree starts from through buffers and
# inverters alone, or nothing where a clock gate or other logic stands
# between
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Ungated tree nets by clock, with the places of their cells
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [llength [$net getBTerms]] == 0} continue
  set root [ungated_root $net]
  if {$root eq ""} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    lappend sinks [centre $inst]
  }
  if {[llength $sinks] == 0} continue
  dict lappend leaves $root [list $net $sinks]
}

set report [open $::env(REPORTS)/spare_clocks.txt w]
puts $report [format "%-24s %-9s %-28s %8s" flop clock leaf um]
set joined 0
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst spare_clock]
  if {$property eq "NULL"} continue
  set clock [$property getValue]
  if {![dict exists $leaves $clock]} {
    error "no ungated net of $clock for [$inst getName]"
  }
  lassign [centre $inst] x y
  set best ""
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net sinks
    foreach sink $sinks {
      set d [expr {hypot([lindex $sink 0] - $x, [lindex $sink 1] - $y)}]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    error "[$inst getName] is already clocked"
  }
  $inst setDoNotTouch 0
  $clock_pin connect $best
  $inst setDoNotTouch 1
  puts $report [format "%-24s %-9s %-28s %8.1f" [$inst getName] $clock [$best getName] [microns $best_distance]]
  incr joined
}
close $report
puts "spare clocks: $joined flops on ungated tree nets"

write_stage
