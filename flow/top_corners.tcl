# abt_top slow and fast corners, then the common opening

# The SRAMs have a typical view only, which serves both corners under the
# constraints' 10% derate. The tile gives a view for each corner.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(SLOW_MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

# open.tcl reads LIB_FILES and MACRO_LIBS into every corner, so the corners'
# own files stand in for them here.
set ::env(LIB_FILES) {}
set ::env(MACRO_LIBS) {}
source flow/open.tcl

# Test control
# scan_en stays free in the layout stages, where the functional mode holds it
# low, so that repairs keep its buffer tree and pad its shift paths for hold.
# test_mode is freed too: held low, it makes the reset bypass logic constant,
# and the repairs then leave its nets out of the slew checks that sign-off
# makes on them (a 260 um net behind an INVx1 reached 690 ps).
set free_ports {scan_en test_mode}
foreach port [get_ports -quiet $free_ports] {
  unset_case_analysis $port
}

# Clock wires
# The kit's estimate for clock wires (51 ohm/um) is four times that of M6.
set_wire_rc -clock -layer M6

# Routing layers
# Signals take M2 to M7, over the tiles on M6 and M7. Clocks take M6 and M7,
# which have two thirds of the resistance of M4 and M5, for the long trunks
# to the tile columns. M8 and M9 carry the supply alone.
set_routing_layers -signal M2-M7 -clock M6-M7

# Supply layers
# The kit gives M8 and M9 no resistance; these are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Hold repair
# The kit's hold buffers (HB*xp67) fall under the bar on weak cells, but
# each gives two to four times a small buffer's delay, so hold repair alone
# may take the RVT ones. Every clocked input has a minimum delay of 0 from
# the mean arrival and needs about 47 ps at the fast corner, thousands of
# cells in all, so the cap on added buffers is raised well past the default
# 20% of the cells.
proc repair_hold {margin} {
  set hold_buffers [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R \
    */HB4xp67_ASAP7_75t_R}]
  unset_dont_use $hold_buffers
  repair_misses_of_hold $margin -max_buffer_percent 60
  set_dont_use $hold_buffers
}

# Setup and hold at each corner, one line per corner in the stage's report
set ::timing_report $::env(REPORTS)/$::env(STAGE)_timing.txt
close [open $::timing_report w]

proc report_corners {label} {
  set report [open $::timing_report a]
  foreach corner {slow fast} {
    set line [format "%-14s %-5s" $label $corner]
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      # One path comes for each path group, so the worst is their minimum.
      set slack ""
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
      set slack [expr {$slack eq "" ? "n/a" : [format %.1f $slack]}]
      append line [format "  %-5s %7s ps, tns %9.1f ps, %5d failing" \
        [expr {$side eq "max" ? "setup" : "hold"}] $slack $total [llength $paths]]
    }
    puts $report $line
    puts $line
  }
  close $report
}

# Worst slack over both corners and every path group, in ps
proc worst_slack {side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Clock latency and skew at each corner, and the mean arrival at the top's
# own registers, which the port budgets count from
proc report_tree {file} {
  close [open $file w]
  report_clock_latency -digits 1 >> $file
  foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 >> $file
  }
  set report [open $file a]
  foreach clock {clk ring_clk} {
    foreach corner {slow fast} {
      puts $report [format "%-8s %-5s mean arrival %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
  close $report
}
