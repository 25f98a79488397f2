# Leakage at one process corner (LEAKAGE_CORNER: SS, TT or FF)

set corner $::env(LEAKAGE_CORNER)
if {$corner ni {SS TT FF}} {
  error "leakage: corner $corner is none of SS, TT and FF"
}

# Libraries of the corner
# The kit ships the FF view of the RVT simple cells twice, under two dates,
# and only the older one goes in. The tile's views lie beside its slow one,
# one per corner, while the memories have a single view.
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
    error "leakage: no $corner view $view"
  }
  lappend macro_libs $view
}
set scene_name [string tolower $corner]
define_corners $scene_name
set ::env(LIB_FILES) $libs
set ::env(MACRO_LIBS) $macro_libs
source flow/open.tcl

# Whole design, as the power report gives it
with_output_to_variable text { report_power }
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> design_leakage]} {
  error "leakage: no total in the power report"
}

# By class
# Standard cells count by flavour, fill and taps apart, and each macro
# master on its own line.
set scene [sta::find_scene $scene_name]
set sums {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set class $name
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    set class "fill and taps"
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
  dict incr counts $class
  if {![dict exists $sums $class]} {
    dict set sums $class 0.0
  }
  dict set sums $class [expr {[dict get $sums $class] + $leakage}]
}

set report [open $::env(REPORTS)/$::env(STAGE)_[string tolower $corner].txt w]
puts $report "[file tail $::env(INPUT)] at $corner"
puts $report [format "%-16s %8s %14s" class cells "leakage (uW)"]
set total 0.0
foreach class [lsort [dict keys $sums]] {
  puts $report [format "%-16s %8d %14.3f" $class [dict get $counts $class] [expr {1e6 * [dict get $sums $class]}]]
  set total [expr {$total + [dict get $sums $class]}]
}
puts $report [format "%-16s %8s %14.3f" "sum" "" [expr {1e6 * $total}]]
puts $report [format "%-16s %8s %14.3f" "power report" "" [expr {1e6 * $design_leakage}]]
close $report
