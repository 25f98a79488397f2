# keep_all ECO on release 1.1's routed abt_top: the change list's cells and
# connections, placed in free sites beside their loads, and the changed nets
# routed again

source flow/open.tcl
source eco/keep_all/common.tcl

set db [ord::get_db]
set reports $::env(REPORTS)

# Release 1.1 as read
set base_places {}
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set before [net_signatures]

# The global router follows every change from here on, for the nets that it
# routes again at the end.
global_route -start_incremental

# Change list
# The net where a register's output splits into its scan path and its other
# loads, below any buffers that carry both
proc branch_net {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set load [lindex $loads 0]
    if {![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
}

# A scan input, or a buffer that leads to one through buffers alone
proc on_scan_path {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
  }
  if {![regexp {^(BUF|HB)} $master]} {
    return 0
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && [on_scan_path $load]} {
      return 1
    }
  }
  return 0
}

proc change_net {name} {
  if {[string match */* $name]} {
    set net [[find_iterm $name] getNet]
  } else {
    set net [$::block findNet $name]
    if {$net eq "NULL" && [string match eco_* $name]} {
      set net [odb::dbNet_create $::block $name]
    }
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

set added {}
set targets {}
set file [open $::env(CHANGE_LIST)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} continue
  switch -- [lindex $words 0] {
    cell {
      lassign $words - name master_name how where y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "change list line $number: no cell $master_name"
      }
      if {[$block findInst [escaped $name]] ne "NULL"} {
        error "change list line $number: $name exists"
      }
      set inst [odb::dbInst_create $block $master [escaped $name]]
      if {$how eq "beside"} {
        set target [[find_inst $where] getLocation]
      } elseif {$how eq "at"} {
        set target [list [expr {round($where * $dbu)}] [expr {round($y * $dbu)}]]
      } else {
        error "change list line $number: cannot read '$line'"
      }
      $inst setLocation {*}$target
      $inst setPlacementStatus PLACED
      lappend added $inst
      dict set targets [$inst getName] $target
    }
    pin {
      lassign $words - pin net
      set iterm [find_iterm $pin]
      if {[$iterm getNet] ne "NULL"} {
        error "change list line $number: $pin is already connected"
      }
      $iterm connect [change_net $net]
    }
    move {
      lassign $words - pin net
      set iterm [find_iterm $pin]
      $iterm disconnect
      $iterm connect [change_net $net]
    }
    take {
      lassign $words - output_pin input_pin register_pin
      set output [find_iterm $output_pin]
      set input [find_iterm $input_pin]
      set net [branch_net [[find_iterm $register_pin] getNet]]
      set loads [odb::dbNet_create $block "[[$output getInst] getName]_loads"]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![on_scan_path $iterm]} {
          $iterm disconnect
          $iterm connect $loads
        }
      }
      $input connect $net
      $output connect $loads
    }
    default {
      error "change list line $number: cannot read '$line'"
    }
  }
}
close $file

# Every pin of a new cell must be connected, supplies aside.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is left unconnected"
    }
  }
}
global_connect

# Sites
# Fill is taken out in a small window round each new cell, and only there.
# Every release 1.1 cell is locked while the new ones are legalized.
set fill_removed [clear_fill_near $targets]

foreach inst [$block getInsts] {
  if {[dict exists $base_places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_places $name]} {
    $inst setPlacementStatus [lindex [dict get $base_places $name] 2]
  }
}
check_placement -verbose

# Placement record
set report [open $reports/keep_all_placement.txt w]
set by_cell {}
foreach inst $added {
  dict incr by_cell [[$inst getMaster] getName]
}
puts $report "Instances added by cell"
dict for {master count} $by_cell {
  puts $report [format "  %-24s %4d" $master $count]
}
puts $report [format "  %-24s %4d" total [llength $added]]
puts $report "Fill taken out"
dict for {master count} $fill_removed {
  puts $report [format "  %-24s %4d" $master $count]
}
set moved 0
set gone 0
dict for {name place} $base_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![is_fill [lindex [split $name] 0]]} {
      incr gone
    }
    continue
  }
  if {[is_fill [[$inst getMaster] getName]]} continue
  if {[$inst getLocation] ne [lindex $place 0] || [$inst getOrient] ne [lindex $place 1]} {
    incr moved
    puts $report "  moved: $name"
  }
}
puts $report "Release 1.1 instances moved: $moved"
puts $report "New cells, distance from their target (um)"
foreach inst $added {
  lassign [dict get $targets [$inst getName]] tx ty
  lassign [$inst getLocation] x y
  puts $report [format "  %-48s %6.2f  at %.3f %.3f" [$inst getName] \
    [microns [expr {abs($x - $tx) + abs($y - $ty)}]] [microns $x] [microns $y]]
}
close $report
set placed [file rootname $::env(OUTPUT)]_placed
write_db $placed.odb
write_def $placed.def

# Routing
# A net whose pins or cells changed loses its wires and is routed again,
# and every other net keeps its wires as they are.
set touched {}
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  lappend touched $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $reports/keep_all_nets.txt w]
puts $file [join [lsort $touched] \n]
close $file
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/keep_all_drc.rpt \
  -verbose 1
check_placement -verbose

write_stage
