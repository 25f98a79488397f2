# Metal-only ECO on a routed top: the patch's gates go onto free spare cells
# of their masters, the spares are rewired, and only the nets whose pins
# changed are routed again. No cell is added, removed, moved or resized.

source flow/open.tcl

set reports $::env(REPORTS)

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_iterm {pin_path} {
  if {![regexp {^(.+)/([^/]+)$} $pin_path -> name pin]} {
    error "'$pin_path' is not INSTANCE/PIN"
  }
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin_path"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Each net by its pins, so that a net whose pins changed is found by
# comparison
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc signal_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

# The same signal after buffers, so that a gate can take the copy nearest
# to it
proc buffered_copies {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      foreach output [signal_iterms $inst] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Patch
set patch_inputs {}
set patch_outputs {}
set gates {}
set file [open $::env(PATCH_GATES)]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    input { lappend patch_inputs [lindex $words 1] }
    output { lappend patch_outputs [lindex $words 1] }
    gate { dict set gates [lindex $words 1] [list [lindex $words 2] [lrange $words 3 end]] }
    assign { error "patch assigns [lindex $words 1] directly: list a pure rewire in the connections" }
    default { error "cannot read patch line '$line'" }
  }
}
close $file

# Connections to the base, read before anything changes
set input_nets {}
set output_pins {}
set rewires {}
set rewire_points {}
set anchors {}
set file [open $::env(PATCH_CONNECTIONS)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} continue
  lassign $words direction name how
  set objects [lrange $words 3 end]
  if {$direction eq "input"} {
    if {$name ni $patch_inputs} {
      error "connections line $number: the patch has no input $name"
    }
    set iterm [find_iterm [lindex $objects 0]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "connections line $number: [lindex $objects 0] has no net"
    }
    switch -- $how {
      net { dict set input_nets $name [list $net] }
      tap { dict set input_nets $name [buffered_copies $net] }
      default { error "connections line $number: '$how' is neither net nor tap" }
    }
    dict set anchors $name [list [centre [$iterm getInst]]]
  } elseif {$direction in {output rewire}} {
    if {$direction eq "output" && $name ni $patch_outputs} {
      error "connections line $number: the patch has no output $name"
    }
    if {$direction eq "rewire" && $name ni $patch_inputs} {
      error "connections line $number: the patch has no input $name"
    }
    set pins {}
    switch -- $how {
      loads {
        set net [[find_iterm [lindex $objects 0]] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend pins $iterm
          }
        }
      }
      pins {
        foreach object $objects {
          lappend pins [find_iterm $object]
        }
      }
      default { error "connections line $number: '$how' is neither loads nor pins" }
    }
    if {[llength $pins] == 0} {
      error "connections line $number: no pins for $name"
    }
    set points {}
    foreach iterm $pins {
      lappend points [centre [$iterm getInst]]
    }
    if {$direction eq "rewire"} {
      dict set rewires $name $pins
      dict set rewire_points $name $points
    } else {
      dict set output_pins $name $pins
      dict set anchors $name $points
    }
  } else {
    error "connections line $number: cannot read '$line'"
  }
}
close $file
foreach name [concat $patch_inputs $patch_outputs] {
  if {![dict exists $anchors $name]} {
    error "connections give nothing for the patch's $name"
  }
}

# Free spares by master: those whose output drives nothing
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set open 1
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# Placement of the patch's gates
# A gate's target is the mean of the points that its nets lead to: the base
# pins of the patch's ports and the other gates. Gates with the most base
# connections take their spare first, each the nearest free one of its
# master, and the rest follow them.
proc gate_target {gate} {
  set points {}
  lassign [dict get $::gates $gate] master pins
  foreach {pin net} $pins {
    if {[dict exists $::anchors $net]} {
      lappend points {*}[dict get $::anchors $net]
      continue
    }
    dict for {other entry} $::gates {
      if {$other eq $gate} continue
      if {$net in [lindex $entry 1] && [dict exists $::position $other]} {
        lappend points [dict get $::position $other]
      }
    }
  }
  return $points
}

set position {}
set all_anchors {}
dict for {name points} $anchors {
  lappend all_anchors {*}$points
}
set start [mean $all_anchors]
dict for {gate entry} $gates {
  dict set position $gate $start
}
proc relax {fixed} {
  for {set round 0} {$round < 40} {incr round} {
    dict for {gate entry} $::gates {
      if {[dict exists $fixed $gate]} continue
      set points [gate_target $gate]
      if {[llength $points]} {
        dict set ::position $gate [mean $points]
      }
    }
  }
}
relax {}

proc base_links {gate} {
  set count 0
  foreach {pin net} [lindex [dict get $::gates $gate] 1] {
    if {[dict exists $::anchors $net]} {
      incr count
    }
  }
  return $count
}
set order [lsort -command {apply {{a b} {expr {[base_links $b] - [base_links $a]}}}} [lsort [dict keys $gates]]]

set chosen {}
foreach gate $order {
  lassign [dict get $gates $gate] master pins
  set target [dict get $position $gate]
  set best ""
  set best_distance 0
  if {[dict exists $free $master]} {
    foreach inst [dict get $free $master] {
      set d [distance $target [centre $inst]]
      if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "no free spare $master left for the patch's $gate"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set chosen $gate $best
  dict set position $gate [centre $best]
  relax $chosen
}

# The copy of each tapped input nearest to the gates that take it
proc input_net {name} {
  set candidates [dict get $::input_nets $name]
  if {[llength $candidates] == 1} {
    return [lindex $candidates 0]
  }
  set points {}
  dict for {gate inst} $::chosen {
    if {$name in [lindex [dict get $::gates $gate] 1]} {
      lappend points [centre $inst]
    }
  }
  if {[dict exists $::rewire_points $name]} {
    lappend points {*}[dict get $::rewire_points $name]
  }
  set target [mean $points]
  set best ""
  foreach net $candidates {
    foreach iterm [$net getITerms] {
      set d [distance $target [centre [$iterm getInst]]]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  return $best
}

# Edits
set before [net_signatures]
global_route -start_incremental

set patch_nets {}
proc patch_net {name} {
  if {[dict exists $::input_nets $name]} {
    return [input_net $name]
  }
  if {![dict exists $::patch_nets $name]} {
    set net_name [expr {$name in $::patch_outputs ? "eco_$name" : "eco_status_[string trim $name _]"}]
    dict set ::patch_nets $name [odb::dbNet_create $::block $net_name]
  }
  return [dict get $::patch_nets $name]
}

# The spares and their tie nets are dont_touch in the base.
dict for {gate inst} $chosen {
  $inst setDoNotTouch 0
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
dict for {gate inst} $chosen {
  lassign [dict get $gates $gate] master pins
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  foreach {pin net} $pins {
    if {$net eq "-"} {
      error "the patch leaves $gate/$pin open"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect [patch_net $net]
  }
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
dict for {name pins} [dict merge $output_pins $rewires] {
  set net [patch_net $name]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

# Routing
# A net whose pins changed loses its wires and is routed again. The router
# moves other wires to make way, dont_touch or not, so every other net near
# the changed ones is held as a special net while it works: the router
# reads a special net's special shapes alone, as fixed, and leaves its
# regular wire as it is. The held nets get copies of their shapes as
# special shapes, which go again afterwards.
set touched {}
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  lappend touched $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $reports/metal_eco_nets.txt w]
puts $file [join [lsort $touched] \n]
close $file
puts "metal eco: [dict size $chosen] spares used, [llength $touched] nets to route again"
global_route -end_incremental

# The region of the change: every pin of a changed net, 20 um around
set margin [expr {round(20 * $dbu)}]
set regions {}
foreach name $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend regions [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
proc near_change {box} {
  foreach region $::regions {
    lassign $region x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      return 1
    }
  }
  return 0
}

# Whether a wire's own shapes on a layer reach into a window
proc wire_near {net window layer} {
  lassign $window x0 y0 x1 y1
  set box [[$net getWire] getBBox]
  if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
    return 0
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
    if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
      return 1
    }
  }
  return 0
}

proc hold_net {net} {
  set wire [$net getWire]
  set boxes {}
  set vias {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "[$net getName]: a block via, which the hold does not take"
      }
      set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      dict set vias [list $via $origin_x $origin_y] 1
    } else {
      dict set boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 1
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box [dict keys $boxes] {
    odb::dbSBox_create $swire {*}$box NONE
  }
  foreach via [dict keys $vias] {
    odb::dbSBox_create $swire {*}$via NONE
  }
  $net setSpecial
}

# A held net that breaks a rule beside a new wire is routed again as well,
# in another round with the rest held, and is recorded apart.
set neighbours {}
for {set round 1} {1} {incr round} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched || [$net getName] in $neighbours} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || ![near_change [$wire getBBox]]} continue
    hold_net $net
    lappend held $net
  }
  puts "metal eco: round $round, [llength $held] nets held near the change"

  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -bridge_antennas \
    -output_drc $reports/metal_eco_drc.rpt \
    -verbose 1

  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }

  # The routed result with every wire in place again
  detailed_route -check_only -output_drc $reports/metal_eco_check.rpt -verbose 0
  set file [open $reports/metal_eco_check.rpt]
  set text [read $file]
  close $file
  set violations [regexp -all -line {^violation type:} $text]
  puts "metal eco: round $round, $violations violations with the held wires back"
  if {$violations == 0} break
  if {$round == 3} {
    error "the routed fix has $violations violations ($reports/metal_eco_check.rpt)"
  }

  # The nets named in a violation are routed again from scratch. Held nets
  # among them join the rerouted ones, and where only the fix's own nets
  # are named and routing them again did not serve, so do the held wires
  # on the violation's layer within 0.1 um of it.
  set named {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $named} {
      lappend named $name
    }
  }
  set added {}
  foreach name $named {
    if {$name ni $touched && $name ni $neighbours} {
      lappend added $name
    }
  }
  if {[llength $added] == 0 && $round >= 2} {
    set reach [expr {round(0.1 * $dbu)}]
    foreach {- x0 y0 x1 y1 layer} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
      set window [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
        [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
      foreach net $held {
        set name [$net getName]
        if {$name in $added || $name in $neighbours} continue
        if {[wire_near $net $window $layer]} {
          lappend added $name
        }
      }
    }
  }
  set again [concat $added [lmap name $named {expr {$name in $touched ? $name : [continue]}}]]
  if {[llength $again] == 0} {
    error "the routed fix has $violations violations that name no net ($reports/metal_eco_check.rpt)"
  }
  global_route -start_incremental
  foreach name $again {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  lappend neighbours {*}$added
  puts "metal eco: routed again from scratch: $again; of them held before: $added"
}
set file [open $reports/metal_eco_nets.txt w]
puts $file [join [lsort [concat $touched $neighbours]] \n]
close $file
set file [open $reports/metal_eco_neighbours.txt w]
puts $file [join [lsort $neighbours] \n]
close $file

check_placement -verbose

# Record: the spares used and those left, by master and island
set report [open $reports/metal_eco_spares.txt w]
puts $report "Spares used"
puts $report [format "  %-10s %-22s %-24s %s" gate master spare island]
dict for {gate inst} [lsort -stride 2 -index 1 $chosen] {
  set name [$inst getName]
  regexp {^spare_(.+)_[^_]+$} $name -> island
  puts $report [format "  %-10s %-22s %-24s %s" $gate [[$inst getMaster] getName] $name $island]
}
puts $report "Spares left by master"
dict for {master insts} $free {
  puts $report [format "  %-22s %4d" $master [llength $insts]]
}
close $report

write_stage
