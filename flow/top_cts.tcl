# abt_top clock trees

source flow/top_corners.tcl

# SRAM clock pins
# The builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the registers that feed them, and the hold buffers would pay for
# it. They come off the clock here and get a small tree of their own below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}
puts "SRAM clock pins taken off: [llength $sram_clock_pins]"

# Tree
# The tiles' registers stand behind their clk pins by the insertion delay
# that the tile views state, and the builder balances against it, so the
# tile pins and the registers share the upper levels of one tree and the
# paths between them keep the reconvergence credit of those levels. Skew is
# bounded well inside the 5% of the period (44 ps) that the port registers
# may stand from the mean arrival. The skew bound comes with the tool
# options. The fast buffers are 6 to 9 ps quicker a stage at SS than BUFx4,
# BUFx8 and BUFx12 at the loads of a tree.
set cts_tool_options {}
if {[info exists ::env(CTS_OPTIONS)]} {
  source $::env(CTS_OPTIONS)
}
# A speed grade may name another flavour for the trees' buffers
# (CLOCK_BUFFER_VT: L or SL).
set vt L
if {[info exists ::env(CLOCK_BUFFER_VT)] && $::env(CLOCK_BUFFER_VT) ne ""} {
  set vt $::env(CLOCK_BUFFER_VT)
}
set clock_buffers [list BUFx12f_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt]
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx24_ASAP7_75t_$vt \
  -sink_clustering_size 24 \
  {*}$cts_tool_options
set clock_rule [$block findNonDefaultRule CTS_NDR_0]

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  if {$::clock_rule ne "NULL"} {
    $net setNonDefaultRule $::clock_rule
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net is free-running if the walk back to the clock port passes buffers
# alone.
proc free_running {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM tree
# The nine SRAMs stand together in the hub. Their root buffer hangs on the
# free-running net of the tree nearest their centre that reaches a register
# or a clock gate, so the SRAMs share the upper levels with the registers
# around them, and the builder gives them a small tree of their own below.
set sram_x 0
set sram_y 0
foreach pin $sram_clock_pins {
  lassign [pin_center $pin] x y
  set sram_x [expr {$sram_x + $x / [llength $sram_clock_pins]}]
  set sram_y [expr {$sram_y + $y / [llength $sram_clock_pins]}]
}
set tap ""
set tap_distance 0
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  if {![free_running $net]} continue
  lassign [pin_center $iterm] x y
  set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
  if {$tap eq "" || $distance < $tap_distance} {
    set tap $net
    set tap_distance $distance
  }
}
if {$tap eq ""} {
  error "clock trees: no free-running net for the SRAM tree"
}
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt] sram_clock_root]
$sram_root setLocation [expr {round($sram_x)}] [expr {round($sram_y)}]
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect $tap
set sram_net [clock_net sram_clock]
[$sram_root findITerm Y] connect $sram_net
foreach pin $sram_clock_pins {
  $pin connect $sram_net
}
puts [format "SRAM tree on %s, %.1f um from the SRAMs' centre" [$tap getName] [microns $tap_distance]]
detailed_placement
clock_tree_synthesis -clk_nets sram_clock -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_$vt
detailed_placement

# SRAM balance
# The SRAMs' hold time is 50 ps, so they are balanced with the registers
# at the fast corner. Their tree is padded at its root with LVT buffers of
# about 15 ps there while the SRAMs arrive more than half a buffer ahead of
# the registers' mean, and the stage stops if they end further off or more
# than 20 ps apart (30 ps at SS).
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
  with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock trees: no arrival of clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set registers {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    lappend registers $pin
  }
}
proc balance {} {
  set register_mean [mean [lmap pin $::registers {arrival $pin}]]
  set srams [lmap pin $::sram_clock_pins {arrival [[$pin getInst] getName]/clk}]
  list $register_mean [mean $srams] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]
}

# The tree below the tap adds its own latency, so the root moves up the
# tree to the first net that is early enough for it, and the pads make up
# the rest.
proc net_arrival {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0.0
  }
  arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]
}
set pad_step 15.0
lassign [balance] register_mean sram_mean
set wanted [expr {[net_arrival $tap] - ($sram_mean - $register_mean)}]
set net $tap
while {[net_arrival $net] > $wanted} {
  set driver [driver_of $net]
  if {$driver eq ""} break
  set net [[[$driver getInst] findITerm A] getNet]
}
if {$net ne $tap} {
  set input [$sram_root findITerm A]
  $input disconnect
  $input connect $net
  # Beside the net's driver, the root adds no wire to the net that the
  # registers below it would wait for.
  set driver [driver_of $net]
  if {$driver ne ""} {
    $sram_root setLocation {*}[[$driver getInst] getLocation]
    detailed_placement
  }
  estimate_parasitics -placement
  puts [format "SRAM tree moved up to %s" [$net getName]]
}

# Beside a driver far from the hub, the root drives a long wire to the
# SRAMs' own tree, so they can still arrive late: the root then moves up
# one net at a time until they no longer do.
lassign [balance] register_mean sram_mean
while {$sram_mean > $register_mean + $pad_step / 2} {
  set driver [driver_of [[$sram_root findITerm A] getNet]]
  if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} break
  set net [[[$driver getInst] findITerm A] getNet]
  set input [$sram_root findITerm A]
  $input disconnect
  $input connect $net
  set driver [driver_of $net]
  if {$driver ne ""} {
    $sram_root setLocation {*}[[$driver getInst] getLocation]
    detailed_placement
  }
  estimate_parasitics -placement
  lassign [balance] register_mean sram_mean
  puts [format "SRAM tree moved up to %s: registers %.1f ps, SRAMs %.1f ps" [$net getName] $register_mean $sram_mean]
}

set pads 0
lassign [balance] register_mean sram_mean
while {$sram_mean < $register_mean - $pad_step / 2} {
  set input [$sram_root findITerm A]
  set net [$input getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] sram_clock_pad_$pads]
  $pad setLocation {*}[$sram_root getLocation]
  $pad setPlacementStatus PLACED
  set padded [clock_net sram_clock_pad_${pads}_net]
  $input disconnect
  $input connect $padded
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $padded
  incr pads
  detailed_placement
  estimate_parasitics -placement
  lassign [balance] register_mean sram_mean
}
lassign [balance] register_mean sram_mean sram_min sram_max
puts [format "SRAM balance at the fast corner: registers %.1f ps, SRAMs %.1f to %.1f ps, %d pads" \
  $register_mean $sram_min $sram_max $pads]
if {abs($sram_mean - $register_mean) > $pad_step || $sram_max - $sram_min > 20.0} {
  error "clock trees: the SRAMs end off the registers' mean or apart"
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
