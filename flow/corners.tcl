# Slow and fast corners, then the common opening

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# open.tcl reads LIB_FILES into every corner, so the corners' own files stand
# in for them here.
set ::env(LIB_FILES) {}
source flow/open.tcl

# Scan enable
# The layout stages leave scan_en free, where the functional mode holds it
# low, so that repairs give it a buffer tree and pad its shift-mode paths
# for hold. Timing in these stages is then the functional mode's with the
# scan paths added, scan_en itself at the functional period.
set free_ports scan_en
foreach port [get_ports -quiet $free_ports] {
  unset_case_analysis $port
}

# Clock wires
# The kit's estimate for clock wires (51 ohm/um) is nearly three times M5's,
# where the tree's upper levels run.
set_wire_rc -clock -layer M5

# Routing layers
# The tile routes M2 to M5 (M1 holds the cells' pins) and leaves M6 and up to
# the top, which crosses it there. The clock trunks take M4 and M5, as their
# estimates assume, and the nets at the registers the signal layers.
set_routing_layers -signal M2-M5 -clock M4-M5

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
      set worst [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] 0]
      set slack [expr {$worst eq "" ? "n/a" : [format %.1f [get_property $worst slack]]}]
      append line [format "  %-5s %7s ps, tns %8.1f ps, %4d failing" \
        [expr {$side eq "max" ? "setup" : "hold"}] $slack $total [llength $paths]]
    }
    puts $report $line
    puts $line
  }
  close $report
}
