# Clock latency and skew at one corner (CLOCK_CORNER: SS, TT or FF), by sink group

set corner $::env(CLOCK_CORNER)
if {$corner ni {SS TT FF}} {
  error "clock report: corner $corner is none of SS, TT and FF"
}

# Libraries of the corner
# As for leakage, the older of the two FF views of the RVT simple cells goes
# in, the tile's view of the corner replaces its slow one, and the memories
# have a single view.
set flavours {RVT LVT}
if {[info exists ::env(VT_FLAVOURS)] && $::env(VT_FLAVOURS) ne ""} {
  set flavours $::env(VT_FLAVOURS)
}
set libs {}
foreach flavour $flavours {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [lsort [glob -nocomplain \
      $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] {
      if {![string match *_250407.lib* $lib]} {
        lappend libs $lib
      }
    }
  }
}
set macro_libs {}
foreach lib $::env(MACRO_LIBS) {
  set view [regsub {_ss\.lib$} $lib _[string tolower $corner].lib]
  if {![file exists $view]} {
    error "clock report: no $corner view $view"
  }
  lappend macro_libs $view
}
define_corners [string tolower $corner]
set ::env(LIB_FILES) $libs
set ::env(MACRO_LIBS) $macro_libs
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(INPUT)].spef

# Arrival of a clock's rising edge at a pin, early and late, in ps
proc arrival {clock pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock report: no arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# Sink groups
set groups {}
foreach clock [lmap c [all_clocks] {get_name $c}] {
  set registers {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match fakeram* [get_property $cell ref_name]]} continue
    lappend registers $pin
  }
  dict set groups "$clock registers" [list $clock $registers]
}
if {$::env(DESIGN) in {abt_top abt_top12}} {
  dict set groups "clk tile pins" [list clk [get_pins u_tile_*/clk]]
  dict set groups "clk SRAM pins" [list clk [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]]
}

# Our own limit on the slew at clock pins, at every corner: the sign-off's
# typical-corner limit of 60 ps, held at SS and FF too.
set slew_limit 60.0
set mode [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "" ? $::env(SIGNOFF_MODE) : "func"}]
set slews {}
set report [open $::env(REPORT) w]
puts $report "$::env(DESIGN) clock latency at $corner in the $mode mode, ps: the mean of the early and late arrival, their spread, and the worst slew at the sinks"
puts $report [format "%-20s %6s %8s %8s %8s %8s %8s %8s" group sinks min mean max skew spread slew]
dict for {label entry} $groups {
  lassign $entry clock pins
  if {![llength $pins]} {
    error "clock report: no sinks in $label"
  }
  set mids {}
  set spreads {}
  set slew 0.0
  foreach pin $pins {
    lassign [arrival $clock $pin] early late
    lappend mids [expr {($early + $late) / 2}]
    lappend spreads [expr {$late - $early}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  lappend slews $label $slew
  set min [tcl::mathfunc::min {*}$mids]
  set max [tcl::mathfunc::max {*}$mids]
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  set spread [expr {[tcl::mathop::+ {*}$spreads] / [llength $spreads]}]
  puts $report [format "%-20s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $label [llength $pins] $min $mean $max [expr {$max - $min}] $spread $slew]
}
set over [dict filter $slews script {label slew} {expr {$slew > $slew_limit}}]
puts $report [format "clock slew limit %.0f ps: %s" $slew_limit \
  [expr {[dict size $over] ? "missed by [join [dict keys $over] {, }]" : "met"}]]
close $report
