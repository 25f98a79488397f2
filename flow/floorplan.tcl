# Tile outline, rows, tracks, taps and pins

source flow/open.tcl

# Synthesized area and scan overhead
# Each DFFHQN becomes the SDFH of the same drive and flavour after the
# floorplan, so the outline is sized for the scan netlist.
set cell_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN?x(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flops
  }
}

# Outline
# The tile sits in the block's two rows of columns at a pitch of its width
# plus a 10 um channel. Eleven columns and twelve channels give the block's
# width W, the 2.4:1 box gives H, and two tiles, the 8 um port strip and the
# 10 um spine share H. With the core area A fixed by 58% utilization, the
# tile width w solves w * ((11 w + 120) / 2.4 - 18) / 2 = A.
set utilization 0.58
set channel 10.0
set core_target [expr {($cell_area + $scan_area) / $utilization}]
set quadratic [expr {11.0 / 4.8}]
set linear [expr {(12.0 * $channel / 2.4 - 8.0 - $channel) / 2.0}]
set width [expr {(-$linear + sqrt($linear * $linear + 4.0 * $quadratic * $core_target)) / (2.0 * $quadratic)}]

set site_width 0.054
set row_height 0.270
set core_width [expr {ceil($width / $site_width) * $site_width}]
set core_height [expr {ceil($core_target / $core_width / $row_height) * $row_height}]
# Four rows between core and die keep cells clear of the pins.
set margin [expr {4 * $row_height}]
# A speed grade keeps the released outline, which CORE_AREA gives, so that
# the block's floorplan takes its tile unchanged. It is taken in whole sites
# and rows, so that the pins land exactly where the released tile has them.
if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
  lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
  set margin [expr {round($core_left / $row_height) * $row_height}]
  set core_width [expr {round(($core_right - $core_left) / $site_width) * $site_width}]
  set core_height [expr {round(($core_top - $core_bottom) / $row_height) * $row_height}]
  puts "outline: core $::env(CORE_AREA) as given"
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "outline: %d flops, cells %.1f um2, scan overhead %.1f um2, core target %.1f um2" \
  $flops $cell_area $scan_area $core_target]
puts [format "outline: core %.3f x %.3f um (%.1f um2, %.2f%%), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $scan_area) / ($core_width * $core_height)}] $die_width $die_height]

set die_area [list 0 0 $die_width $die_height]
set core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Taps
# The kit's tap cell also serves as endcap. A 25 um pitch in a checkerboard
# keeps every cell well within the 30 um that the kit allows.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# Pins
# Ports are found by name and sorted by bit. South and north pins use M5,
# west pins M4.
proc port_bits {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list $bit $name]
    }
  }
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc bit_range {pattern low high} {
  lmap name [port_bits $pattern] {
    regexp {\[(\d+)\]$} $name -> bit
    if {$bit < $low || $bit > $high} continue
    set name
  }
}

proc place_row {names edge layer} {
  set pitch [expr {($::die_width - 2 * $::margin) / [llength $names]}]
  set y [expr {$edge eq "south" ? 0.0 : $::die_height}]
  set index 0
  foreach name $names {
    set x [expr {$::margin + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size {0.024 0.240} -force_to_die_boundary
    incr index
  }
}

proc place_west {name y} {
  place_pin -pin_name $name -layer M4 -location [list 0.0 $y] \
    -pin_size {0.240 0.024} -force_to_die_boundary
}

# South edge, west to east: lane 0, the lane controls, lane 1
set south [concat \
  [bit_range lane_s* 0 31] [bit_range lane_dp* 0 31] [bit_range grad* 0 15] \
  [port_bits lane_valid] [port_bits rst_n] \
  [bit_range lane_s* 32 63] [bit_range lane_dp* 32 63] [bit_range grad* 16 31]]
place_row $south south M5

# North edge: keep bit of lane 0, the shared statistics, keep bit of lane 1
set north [concat [bit_range keep* 0 0] [port_bits stat_l*] [port_bits stat_d*] [bit_range keep* 1 1]]
place_row $north north M5

# West edge
# Chain j fills the j-th quarter of the height from the south, entering at
# the quarter's lower half and leaving at its upper half. clk enters midway
# up, where the block's vertical channels bring it from the spine for the
# southern and northern tiles alike.
set band [expr {$die_height / 4.0}]
foreach name [port_bits scan_in*] {
  regexp {\[(\d+)\]$} $name -> chain
  place_west $name [expr {($chain + 0.25) * $band}]
}
foreach name [port_bits scan_out*] {
  regexp {\[(\d+)\]$} $name -> chain
  place_west $name [expr {($chain + 0.75) * $band}]
}
place_west clk [expr {$die_height / 2.0}]
place_west scan_en [expr {$die_height / 2.0 - 1.0}]

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

report_design_area
write_stage
