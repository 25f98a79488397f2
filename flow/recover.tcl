# Leakage recovery on the routed database: cells go to their twin of the
# next higher threshold (SLVT to LVT, then LVT to RVT) wherever setup allows

set ::clock_tree_built 1
if {$::env(DESIGN) in {abt_top abt_top12}} {
  source flow/top_corners.tcl
} else {
  source flow/corners.tcl
}
set_propagated_clock [all_clocks]
read_extraction [file rootname $::env(INPUT)].spef

# Worst slack at one corner over every path group, in ps
proc corner_worst {side corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc electrical_counts {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]
}

# Cells by threshold voltage, over the placed cells without fill, with and
# without the taps
proc vt_counts {} {
  set counts [dict create all 0 all_R 0 all_L 0 all_SL 0 logic 0 logic_R 0 logic_L 0 logic_SL 0]
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced]} continue
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} continue
    dict incr counts all
    dict incr counts all_$flavour
    if {[string match TAPCELL* $name]} continue
    dict incr counts logic
    dict incr counts logic_$flavour
  }
  return $counts
}

# Leakage by flavour at one corner, in watts. Hardened blocks and memories
# count as macros, and fill and taps with the rest.
proc leakage_by_class {corner} {
  set scene [sta::find_scene $corner]
  set sums [dict create RVT 0.0 LVT 0.0 SLVT 0.0 macros 0.0 other 0.0 total 0.0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set class macros
    } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      set class other
    } elseif {[string match *_ASAP7_75t_R $name]} {
      set class RVT
    } elseif {[string match *_ASAP7_75t_L $name]} {
      set class LVT
    } elseif {[string match *_ASAP7_75t_SL $name]} {
      set class SLVT
    } else {
      set class other
    }
    set leakage [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 2]
    dict set sums $class [expr {[dict get $sums $class] + $leakage}]
    dict set sums total [expr {[dict get $sums total] + $leakage}]
  }
  return $sums
}

proc snapshot {} {
  dict create \
    setup [corner_worst max slow] \
    hold [corner_worst min fast] \
    electrical [electrical_counts] \
    vt [vt_counts] \
    leakage_slow [leakage_by_class slow] \
    leakage_fast [leakage_by_class fast]
}

report_corners input
set before [snapshot]

# Setup margin
# Swapped cells keep 25 ps of setup slack at the slow corner, against
# targets of +20 ps in the tile and +15 ps at the top. The flat timing takes
# the worst over the reference registers that the port budgets may pick,
# which moves an output path by up to 6 ps, and sign-off's extraction
# differs from this session's by a few ps more. A design that comes in
# under the margin is only kept from getting worse.
set setup_margin 25.0
set setup_bar [expr {min($setup_margin, [dict get $before setup])}]
set hold_bar [dict get $before hold]
puts [format "recover: setup %.1f ps, hold %.1f ps, setup bar %.1f ps" \
  [dict get $before setup] $hold_bar $setup_bar]

# The database escapes brackets in names and the timer does not, so cells
# are known by their database names throughout.
proc cell_name {pin} {
  [sta::sta_to_db_inst [get_property $pin instance]] getName
}

# Clock network
# A pin that carries a clock arrival lies on the clock network, so its cell
# keeps its master. This covers the tree's buffers, the clock gates and the
# registers' clock pins.
set clock_cells {}
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]] > 0} {
    dict set clock_cells [cell_name $pin] 1
  }
}

# Candidates of one step: cells of a flavour with a twin of the next,
# off the clock network
proc step_candidates {from to} {
  set db [ord::get_db]
  set candidates {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL|ICG)} $name]} continue
    if {![string match *_ASAP7_75t_$from $name]} continue
    if {[dict exists $::clock_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    set twin [$db findMaster [regsub "_$from\$" $name _$to]]
    if {$twin eq "NULL"} continue
    dict set candidates [$inst getName] [list $inst $master $twin]
  }
  return $candidates
}

# Worst setup slack of every path through a cell
proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells of this round on a path, or loading its nets
proc cells_on_path {path round} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    set pins [expr {$net eq "" ? $pin : [get_pins -quiet -of_objects $net]}]
    foreach other $pins {
      set name [cell_name $other]
      if {[dict exists $round $name]} {
        dict set found $name 1
      }
    }
  }
  dict keys $found
}

# Drivers of pins that break a slew or load limit
proc electrical_offenders {round} {
  set found {}
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    set pins [expr {$net eq "" ? $pin : [get_pins -quiet -of_objects $net]}]
    foreach other $pins {
      set name [cell_name $other]
      if {[dict exists $round $name]} {
        dict set found $name 1
      }
    }
  }
  dict keys $found
}

proc revert {names} {
  foreach name $names {
    lassign [dict get $::round $name] inst master
    $inst swapMaster $master
    dict unset ::round $name
    dict set ::frozen $name 1
  }
}

# Rounds
# Each step runs its rounds on the cells left in its lower flavour. A design
# without SLVT cells has no candidates in the first step. The SLVT step stops
# 5 ps short of the bar. Without that room, every later round of LVT cells
# missed the bar by a fraction of a ps on paths that none of its swaps lay
# on, and was taken back whole.
set steps {}
foreach {from to reserve} {SL L 5.0 L R 0.0} {
  set candidates [step_candidates $from $to]
  set step_bar [expr {min($setup_bar + $reserve, max($setup_bar, [corner_worst max slow]))}]
  puts "recover: [dict size $candidates] cells _$from off the clock network, [dict size $clock_cells] cells on it"
  # Each round swaps the untried cells whose worst path has at least the
  # round's slack, times the design again and takes back the swaps of this
  # round that sit on or beside a path under the bar. Reverted cells are not
  # tried again.
  set frozen {}
  set swapped {}
  set electrical_bar [dict get $before electrical]
  set start [clock seconds]
  foreach threshold {150 90 60 45 35 28 22 18 15 12} {
    set round {}
    dict for {name entry} $candidates {
      if {[dict exists $swapped $name] || [dict exists $frozen $name]} continue
      if {[cell_slack $name] < $threshold} continue
      lassign $entry inst master twin
      $inst swapMaster $twin
      dict set round $name $entry
    }
    set tried [dict size $round]

    for {set pass 0} {$pass < 20} {incr pass} {
      set culprits {}
      foreach {side corner bar} [list max slow $step_bar min fast $hold_bar] {
        foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $bar \
          -group_path_count 2000 -endpoint_path_count 1] {
          lappend culprits {*}[cells_on_path $path $round]
        }
      }
      foreach count [electrical_counts] limit $electrical_bar {
        if {$count > $limit} {
          lappend culprits {*}[electrical_offenders $round]
          break
        }
      }
      set culprits [lsort -unique $culprits]
      if {[llength $culprits] == 0} break
      revert $culprits
    }

    # A miss that no swap of this round explains takes the whole round back.
    set setup_now [corner_worst max slow]
    set hold_now [corner_worst min fast]
    set electrical_worse 0
    foreach count [electrical_counts] limit $electrical_bar {
      if {$count > $limit} { set electrical_worse 1 }
    }
    if {$setup_now < $step_bar || $hold_now < $hold_bar || $electrical_worse} {
      puts [format "recover: round taken back, setup %.3f ps, hold %.3f ps, electrical %s" \
        $setup_now $hold_now [electrical_counts]]
      revert [dict keys $round]
      set setup_now [corner_worst max slow]
      set hold_now [corner_worst min fast]
    }

    dict for {name entry} $round {
      dict set swapped $name $entry
    }
    puts [format "recover: slack %3d ps and up, %5d tried, %5d kept, %5d in all, setup %.1f ps, hold %.1f ps, %d s" \
      $threshold $tried [dict size $round] [dict size $swapped] $setup_now $hold_now \
      [expr {[clock seconds] - $start}]]
  }
  lappend steps [list $from $to [dict size $swapped] [dict size $candidates] [dict size $frozen]]
}

# Database, then parasitics
# The database is written ahead of extraction, which would drop the
# router's patches. The cells keep their footprints and pins, so the wires
# and their extraction are unchanged.
write_stage
set spef [file rootname $::env(OUTPUT)].spef
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $spef
read_extraction $spef
report_corners recovered
set after [snapshot]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/$::env(STAGE)_electrical.txt

# Report
proc share_line {label counts set} {
  set line [format "%-8s %-6s %6d cells" $label $set [dict get $counts $set]]
  foreach {flavour name} {R RVT L LVT SL SLVT} {
    set count [dict get $counts ${set}_$flavour]
    append line [format "  %s %6d (%5.1f%%)" $name $count [expr {100.0 * $count / max(1, [dict get $counts $set])}]]
  }
  return $line
}

set report [open $::env(REPORTS)/$::env(STAGE)_summary.txt w]
foreach step $steps {
  lassign $step from to swapped_count candidate_count frozen_count
  puts $report "cells swapped _$from to _$to: $swapped_count of $candidate_count candidates, $frozen_count taken back"
}
puts $report ""
foreach {label snap} [list before $before after $after] {
  foreach set {logic all} {
    puts $report [share_line $label [dict get $snap vt] $set]
  }
}
puts $report ""
puts $report [format "%-24s %12s %12s" "leakage (uW)" before after]
foreach corner {slow fast} {
  foreach class {total RVT LVT SLVT macros other} {
    puts $report [format "%-24s %12.3f %12.3f" "$corner $class" \
      [expr {1e6 * [dict get $before leakage_$corner $class]}] \
      [expr {1e6 * [dict get $after leakage_$corner $class]}]]
  }
}
puts $report ""
puts $report [format "%-24s %12s %12s" "timing (ps)" before after]
puts $report [format "%-24s %12.1f %12.1f" "setup slow" [dict get $before setup] [dict get $after setup]]
puts $report [format "%-24s %12.1f %12.1f" "hold fast" [dict get $before hold] [dict get $after hold]]
puts $report [format "%-24s %12s %12s" "slew, cap, fanout misses" \
  [join [dict get $before electrical] /] [join [dict get $after electrical] /]]
close $report

# Checks on the written result
# Reading the parasitics again moves slack in the fourth decimal, so the
# bars are taken to 0.01 ps here.
set setup_bar [expr {$setup_bar - 0.01}]
set hold_bar [expr {$hold_bar - 0.01}]
if {[dict get $after setup] < $setup_bar} {
  error [format "recover: setup %.2f ps is under the bar of %.2f ps" [dict get $after setup] $setup_bar]
}
if {[dict get $after hold] < $hold_bar} {
  error [format "recover: hold %.2f ps is worse than the input's %.2f ps" [dict get $after hold] $hold_bar]
}
foreach count [dict get $after electrical] limit [dict get $before electrical] kind {slew capacitance fanout} {
  if {$count > $limit} {
    error "recover: $count max $kind misses, against $limit in the input"
  }
}
