# abt_top hold buffers by the ends of their chains, and the hold slack of the input ports at the fast corner

define_corners fast
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(INPUT)].spef
# The port budgets' reference register is picked on the wires, as in the
# flow's stages, so the constraints are read again after the extraction.
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set block [ord::get_db_block]

proc is_hold {inst} { string match hold* [$inst getName] }
proc added {inst} { regexp {^(hold|input|output|rebuffer|split|wire|max_cap|max_length)} [$inst getName] }
proc pin_of {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "hold report: [$inst getName] has no [expr {$output ? "output" : "input"}]"
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {$name eq "abt_tile"} { return tile }
  if {[string match fakeram* $name]} { return SRAM }
  if {[regexp {^(SDF|DFF)} $name]} { return "register [[$iterm getMTerm] getName]" }
  return logic
}

# Chains
# Each hold buffer is traced back through added buffers to what drives its
# chain, and forward through hold buffers to the pins that it delays.
set counts {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set current $inst
  while 1 {
    set net [[pin_of $current 0] getNet]
    if {[llength [$net getBTerms]]} {
      set source "input port"
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set source undriven
      break
    }
    if {[added [$driver getInst]]} {
      set current [$driver getInst]
      continue
    }
    set source [lindex [kind $driver] 0]
    break
  }
  set sinks {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach buffer $front {
      foreach iterm [[[pin_of $buffer 1] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_hold [$iterm getInst]]} {
          lappend next [$iterm getInst]
        } else {
          lappend sinks [kind $iterm]
        }
      }
    }
    set front $next
  }
  dict incr counts "$source -> [join [lsort -unique $sinks] {, }]"
}

set report [open $::env(REPORT) w]
puts $report "Hold buffers by the ends of their chains"
foreach {chain count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $report [format "%6d  %s" $count $chain]
}
puts $report [format "%6d  in all" [tcl::mathop::+ {*}[dict values $counts]]]

# Input ports
set histogram {}
foreach port [get_ports -filter "direction == input"] {
  foreach path [find_timing_paths -path_delay min -from $port -group_path_count 1] {
    dict incr histogram [expr {int(floor([get_property $path slack] / 10.0)) * 10}]
  }
}
puts $report "\nInput ports by hold slack at FF, ps"
foreach bin [lsort -integer [dict keys $histogram]] {
  puts $report [format "%4d to %4d  %5d" $bin [expr {$bin + 10}] [dict get $histogram $bin]]
}
close $report
