# abt_top clock trees

source flow/top_corners.tcl

# Sinks outside the register tree
# The builder balances every sink of a net against the rest, so the tile
# pins, which stand 140 ps ahead of the tile's registers, would end on the
# leaves of a tree as deep as the registers' and pull the registers late
# behind them. The SRAMs would get a macro tree clocked well ahead of the
# registers that feed them. Both come off the clock here and get trees of
# their own from the port below, each padded at its root to the registers.
set clock_net [[$block findBTerm clk] getNet]
set tile_clock_pins {}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "abt_tile"} {
    lappend tile_clock_pins [$inst findITerm clk]
  } elseif {[string match fakeram* $master]} {
    lappend sram_clock_pins [$inst findITerm clk]
  }
}
foreach pin [concat $tile_clock_pins $sram_clock_pins] {
  $pin disconnect
}
puts "clock pins taken off: [llength $tile_clock_pins] tiles, [llength $sram_clock_pins] SRAMs"

# Register tree
# LVT buffers keep the insertion delay short. Skew is bounded well inside
# the 5% of the period (44 ps) that the port registers may stand from the
# mean arrival. The skew bound comes with the tool options.
set cts_tool_options {}
if {[info exists ::env(CTS_OPTIONS)]} {
  source $::env(CTS_OPTIONS)
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_size 24 \
  {*}$cts_tool_options
set clock_rule [$block findNonDefaultRule CTS_NDR_0]

proc place_cell {name master x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  if {$::clock_rule ne "NULL"} {
    $net setNonDefaultRule $::clock_rule
  }
  return $net
}

# A new buffer in front of a driver, beside it
proc pad_driver {driver master name} {
  set input [$driver findITerm A]
  set net [$input getNet]
  set location [$driver getLocation]
  set pad [place_cell $name $master [lindex $location 0] [lindex $location 1]]
  set padded [clock_net ${name}_net]
  $input disconnect
  $input connect $padded
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $padded
  return $pad
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tile spine
# The tile pins sit on the west edges of the tiles, half way up, so each
# column of tiles is reached from the spine between the rows by one stub
# driver in the channel west of it. A trunk on the spine runs from a root
# at the port to each end, with a repeater every 140 um.
lassign [pin_center [lindex [[$block findBTerm clk] getBPins] 0]] port_x port_y
set south_top 0
set north_bottom 1e12
set columns {}
foreach pin $tile_clock_pins {
  set box [[$pin getInst] getBBox]
  lassign [pin_center $pin] px py
  if {([$box yMin] + [$box yMax]) / 2 < $port_y} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  dict lappend columns $px $pin
}
set spine_y [expr {($south_top + $north_bottom) / 2}]

set segment [expr {140 * $dbu}]
set channel_offset [expr {6 * $dbu}]
set stub_drivers {}
set side_roots {}
set side_drivers {}
foreach side {west east} {
  set xs [lsort -real [dict keys $columns]]
  if {$side eq "west"} {
    set xs [lsort -real -decreasing [lmap x $xs {expr {$x < $port_x ? $x : [continue]}}]]
  } else {
    set xs [lmap x $xs {expr {$x >= $port_x ? $x : [continue]}}]
  }
  set root [place_cell tile_clock_${side}_root BUFx24_ASAP7_75t_L [expr {$port_x - 3 * $dbu}] $spine_y]
  dict set side_roots $side $root
  [$root findITerm A] connect $clock_net
  set net [clock_net tile_clock_${side}_root_net]
  [$root findITerm Y] connect $net
  set start $port_x
  set index 0
  foreach x $xs {
    set driver_x [expr {$x - $channel_offset}]
    if {abs($driver_x - $start) > $segment} {
      set start [expr {$start + ($side eq "west" ? -$segment : $segment)}]
      set repeater [place_cell tile_clock_${side}_$index BUFx24_ASAP7_75t_L $start $spine_y]
      [$repeater findITerm A] connect $net
      set net [clock_net tile_clock_${side}_${index}_net]
      [$repeater findITerm Y] connect $net
      incr index
    }
    set column [llength $stub_drivers]
    set driver [place_cell tile_clock_column_$column BUFx16f_ASAP7_75t_L $driver_x $spine_y]
    [$driver findITerm A] connect $net
    set stub [clock_net tile_clock_column_${column}_net]
    [$driver findITerm Y] connect $stub
    foreach pin [dict get $columns $x] {
      $pin connect $stub
    }
    lappend stub_drivers $driver
    dict lappend side_drivers $side $driver
  }
}
puts "tile spine: [llength $stub_drivers] columns, root at [format %.1f [microns $port_x]] um"

# SRAM tree
# The nine SRAMs stand together in the hub, so the builder gives them a
# small tree of their own from a root at the port.
set sram_root [place_cell sram_clock_root BUFx24_ASAP7_75t_L [expr {$port_x - 3 * $dbu}] [expr {$spine_y + 2 * $dbu}]]
[$sram_root findITerm A] connect $clock_net
set sram_net [clock_net sram_clock]
[$sram_root findITerm Y] connect $sram_net
foreach pin $sram_clock_pins {
  $pin connect $sram_net
}
detailed_placement
clock_tree_synthesis -clk_nets sram_clock -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L
detailed_placement

# Balance
# The tile's registers stand behind its pin by the insertion delay of its
# timing view. Whichever tree arrives early is padded with LVT buffers of
# about 20 ps at its root, then each tile column and each SRAM alone, until
# its sinks arrive within half a buffer of the registers' mean. The pads are
# set at the fast corner, where hold binds.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_corner fast

proc arrival {pin} {
  with_output_to_variable text { report_arrival -scene $::balance_corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock trees: no arrival of clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc register_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    lappend pins $pin
  }
  return $pins
}

# Insertion delay of the tile at the balance corner, from its view's clock tree
# arcs at the slew that its pin sees
proc tile_insertion {pin} {
  set libs [expr {$::balance_corner eq "fast" ? $::env(FAST_MACRO_LIBS) : $::env(SLOW_MACRO_LIBS)}]
  set lib [lindex [lsearch -all -inline $libs *abt_tile*] 0]
  set text [read [set file [open $lib]]]
  close $file
  set slew [get_property [get_pins $pin] slew_max]
  if {![regexp {template_2\)\s*\x7b[^\x7d]*index_1\("([^"]+)"\)} $text -> index]} {
    error "clock trees: no slew index in $lib"
  }
  set index [split $index ,]
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(template_2\\) \\x7b\\s*values\\(\"(\[^\"\]+)\"\\)" $text -> values]} {
      error "clock trees: no $type in $lib"
    }
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  expr {$total / 2}
}

set registers [register_pins]
proc register_mean {} {
  mean [lmap pin $::registers {arrival $pin}]
}
proc tile_means {} {
  set means {}
  foreach driver $::stub_drivers {
    set pins [[[$driver findITerm Y] getNet] getITerms]
    set values {}
    foreach iterm $pins {
      if {[$iterm isInputSignal]} {
        set name [[$iterm getInst] getName]/clk
        lappend values [expr {[arrival $name] + [tile_insertion $name]}]
      }
    }
    dict set means $driver [mean $values]
  }
  return $means
}
proc sram_arrivals {} {
  set arrivals {}
  foreach pin $::sram_clock_pins {
    dict set arrivals $pin [arrival [[$pin getInst] getName]/clk]
  }
  return $arrivals
}

set pad_master BUFx4_ASAP7_75t_L
set pad_step 20.0
set pads 0
set target [register_mean]
set tile_latest [tcl::mathfunc::max {*}[dict values [tile_means]]]
puts [format "balance: registers %.1f ps, latest tile column %.1f ps" $target $tile_latest]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] in {tile_clock_west_root tile_clock_east_root sram_clock_root}} continue
  set register_root $inst
}
while {$tile_latest > $target + $pad_step / 2} {
  pad_driver $register_root $pad_master clock_register_pad_$pads
  incr pads
  estimate_parasitics -placement
  set target [register_mean]
  puts [format "register tree padded: %.1f ps" $target]
}
dict for {side root} $side_roots {
  set count 0
  while {[tcl::mathfunc::max {*}[lmap driver [dict get $side_drivers $side] {dict get [tile_means] $driver}]] < $target - $pad_step / 2} {
    pad_driver $root $pad_master [$root getName]_pad_$count
    incr count
    incr pads
    estimate_parasitics -placement
  }
}
foreach driver $stub_drivers {
  set count 0
  while {[dict get [tile_means] $driver] < $target - $pad_step / 2} {
    pad_driver $driver $pad_master [$driver getName]_pad_$count
    incr count
    incr pads
    estimate_parasitics -placement
  }
}
set count 0
while {[tcl::mathfunc::max {*}[dict values [sram_arrivals]]] < $target - $pad_step / 2} {
  pad_driver $sram_root $pad_master sram_clock_root_pad_$count
  incr count
  incr pads
  estimate_parasitics -placement
}
foreach pin $sram_clock_pins {
  set count 0
  while {[dict get [sram_arrivals] $pin] < $target - $pad_step / 2} {
    set base [regsub -all {[.]} [[$pin getInst] getName] _]
    set pad [place_cell ${base}_clock_pad_$count $pad_master {*}[pin_center $pin]]
    set padded [clock_net ${base}_clock_$count]
    set net [$pin getNet]
    $pin disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $padded
    $pin connect $padded
    incr count
    incr pads
    estimate_parasitics -placement
  }
}
puts "clock pads: $pads"
foreach {label values} [list registers [list $target] "tile columns" [dict values [tile_means]] SRAMs [dict values [sram_arrivals]]] {
  puts [format "balance at the %s corner, %s: %.1f to %.1f ps" $balance_corner $label [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

global_connect

detailed_placement
check_placement -verbose

write_stage

# Tree figures
# The port delays count from the mean clock arrival once the tree stands, so
# the constraints are read again for the stage's timing.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
foreach port [get_ports -quiet {scan_en test_mode}] {
  unset_case_analysis $port
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_tree $::env(REPORTS)/top_cts_tree.txt
report_cell_usage -verbose > $::env(REPORTS)/top_cts_cells.txt
report_corners top_cts
