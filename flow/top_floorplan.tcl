# abt_top floorplan: L-shaped core, tile slots, memory hub and port pins

source flow/open.tcl

set tech [ord::get_db_tech]

proc snap {microns grid} {
  # Nearest multiple of grid (both in um), returned in database units
  set step [expr {round($grid * $::dbu)}]
  expr {round($microns * $::dbu / double($step)) * $step}
}

proc snap_up {microns grid} {
  set step [expr {round($grid * $::dbu)}]
  expr {int(ceil($microns * $::dbu / double($step) - 1e-9)) * $step}
}

proc snap_down {microns grid} {
  set step [expr {round($grid * $::dbu)}]
  expr {int(floor($microns * $::dbu / double($step) + 1e-9)) * $step}
}

# Placement grids
# A block lands on a multiple of 0.432 um in x (site 0.054, M4 and M5 pitch
# 0.048) and 2.16 um in y (row 0.27, M4 pitch 0.048), so that the pins of the
# tiles and SRAMs sit on the top's own tracks.
set x_grid 0.432
set y_grid 2.16

# Tile size
set tile_master [[ord::get_db] findMaster abt_tile]
set tile_w [$tile_master getWidth]
set tile_h [$tile_master getHeight]
set tile_w_um [microns $tile_w]
set tile_h_um [microns $tile_h]

# SRAMs of the hub
set sram_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_128x64"} {
    dict set sram_of stats $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {u_bank_(\d+)} [$inst getName] -> bank]} {
    dict set sram_of bank_$bank $inst
  }
}
if {[dict size $sram_of] != 9} {
  error "expected nine SRAMs, found [dict keys $sram_of]"
}
set tile_count [llength [get_cells -filter "ref_name == abt_tile" *]]

# SRAM columns of the hub
# The columns face west. The statistics SRAM sits at the foot of the western
# column under banks 0 and 1, next to the spine where its row statistics are
# broadcast; the other banks stand in columns of bank_rows each. Stacked
# SRAMs stand 0.96 um apart (20 M4 tracks), under the two row halos, so that
# no short row is left between them without a strap.
set stack_gap [expr {round(0.96 * $dbu)}]

proc hub_stacks {bank_rows} {
  set stacks [list {stats bank_0 bank_1}]
  set stack {}
  for {set bank 2} {$bank < 8} {incr bank} {
    lappend stack bank_$bank
    if {[llength $stack] == $bank_rows} {
      lappend stacks $stack
      set stack {}
    }
  }
  if {[llength $stack]} {
    lappend stacks $stack
  }
  return $stacks
}

proc stack_height {stacks} {
  set stack_h 0
  foreach stack $stacks {
    set height [expr {-$::stack_gap}]
    foreach name $stack {
      set height [expr {$height + [[[dict get $::sram_of $name] getMaster] getHeight] + $::stack_gap}]
    }
    set stack_h [expr {max($stack_h, $height)}]
  }
  return $stack_h
}

# Outline
# The south row holds one tile a column and the north row covers the western
# columns, with the hub between the last north tile and the notch. With C
# columns and equal channels c between columns, at both ends and in the
# spine, the 2.4:1 box gives
#   W = C w + (C + 1) c   and   W = 2.4 (2 (strip + h) + c),
# so c = (4.8 (strip + h) - C w) / (C + 1 - 2.4), held between 6 and 12 um.
# The hub over the spine must also hold the tallest SRAM column: where it
# does not, the box grows, the channels stay at 12 um at most and the west
# end, the east margin and the north trunk take the rest.
set strip 8.0
set aspect 2.4
set channel_min 6.0
set channel_max 12.0
set port_strip 4.32
set min_logic_channel 8.0
set sram_w [[[dict get $sram_of bank_0] getMaster] getWidth]

proc plan_outline {north bank_rows} {
  global strip aspect channel_min channel_max tile_w tile_w_um tile_h_um x_grid y_grid dbu
  global port_strip sram_w tile_count
  set columns [expr {$tile_count - $north}]
  set stacks [hub_stacks $bank_rows]
  set stack_h_um [microns [stack_height $stacks]]
  set channel [expr {(2 * $aspect * ($strip + $tile_h_um) - $columns * $tile_w_um) / ($columns + 1 - $aspect)}]
  set channel [expr {min($channel_max, max($channel_min, $channel))}]
  set height_um [expr {max(2 * ($strip + $tile_h_um) + $channel, \
    ($columns * $tile_w_um + ($columns + 1) * $channel) / $aspect, \
    $strip + $y_grid + $tile_h_um + $channel + $stack_h_um + 1.08)}]
  set die_h [snap_up $height_um $y_grid]
  set die_w [expr {round($aspect * $die_h)}]
  set die_w [expr {$die_w - $die_w % round($x_grid * $dbu)}]
  set channel [expr {min($channel_max, ([microns $die_w] - $columns * $tile_w_um) / ($columns + 1))}]

  # The column pitch is rounded down to the placement grid, so that no
  # channel grows past the planned width; the west end and the east margin
  # share what is left of the width.
  set pitch [snap_down [expr {$tile_w_um + $channel}] $x_grid]
  set west_end [snap [expr {([microns $die_w] - [microns [expr {$columns * $pitch - ($pitch - $tile_w)}]]) / 2}] $x_grid]
  set notch_x [snap [expr {0.6 * [microns $die_w]}] $x_grid]
  set hub_x0 [expr {$west_end + ($north - 1) * $pitch + $tile_w}]
  set hub_columns [llength $stacks]
  set logic_channel [expr {($notch_x - $hub_x0 - $hub_columns * $sram_w - round($port_strip * $dbu)) / $hub_columns}]
  return [dict create columns $columns stacks $stacks stack_h_um $stack_h_um channel $channel die_w $die_w \
    die_h $die_h pitch $pitch west_end $west_end hub_x0 $hub_x0 logic_channel $logic_channel]
}

# Tiles and hub shape
# The north row takes as many western columns as leave the hub room west of
# the notch, with logic channels of at least 8 um, so that the array is as
# short as it can be. The hub's bank columns are two SRAMs high where that
# fits, else three high with the box grown for them.
set plan {}
for {set north [expr {$tile_count / 2}]} {$north > 0 && $plan eq ""} {incr north -1} {
  foreach bank_rows {2 3} {
    set candidate [plan_outline $north $bank_rows]
    if {[microns [dict get $candidate logic_channel]] >= $min_logic_channel} {
      set plan $candidate
      set north_tiles $north
      break
    }
  }
}
if {$plan eq ""} {
  error "no outline leaves the hub logic channels of $min_logic_channel um for $tile_count tiles"
}
dict with plan {}
puts [format "outline %.3f x %.3f um, channel %.3f um, tile %.3f x %.3f um, SRAM column %.3f um" \
  [microns $die_w] [microns $die_h] $channel $tile_w_um $tile_h_um $stack_h_um]
puts [format "%d tiles: %d columns, %d north tiles, hub of %d SRAM columns" $tile_count $columns $north_tiles \
  [llength $stacks]]

# Notch, held by the dropout generator: the north-east 0.4 W x 0.5 H
set notch_x [snap [expr {0.6 * [microns $die_w]}] $x_grid]
set notch_y [snap [expr {0.5 * [microns $die_h]}] $y_grid]

# Core
# Rows start two rows and ten sites in from the die edge, so pins and rails
# stay apart.
set core_x [expr {round(0.54 * $dbu)}]
set core_y [expr {round(0.54 * $dbu)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [microns $die_w] [microns $die_h]] \
  -core_area [list [microns $core_x] [microns $core_y] \
    [microns [expr {$die_w - $core_x}]] [microns [expr {$die_h - $core_y}]]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Rows in the notch
# The core becomes an L: every row that reaches the notch's horizontal edge
# is cut back to four sites short of its vertical edge, so that no rail
# touches the notch blockages. The row just under the notch ends there too.
# The die stays a rectangle, because place_pin moves pins on the inner
# edges of a polygon die out to its box.
set row_end [expr {$notch_x - round(0.216 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $notch_y || [$box xMax] <= $row_end} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set sites [expr {($row_end - $x0) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 $y0 $orient HORIZONTAL $sites [$site getWidth]
}

# Columns and rows
set south_y [snap_up $strip $y_grid]
set north_y [snap_down [expr {[microns $south_y] + $tile_h_um + $channel}] $y_grid]
set column_x {}
for {set k 0} {$k < $columns} {incr k} {
  lappend column_x [expr {$west_end + $k * $pitch}]
}

# Tile slots
# Tiles are numbered by column from west to east, south tile first, and the
# north row covers the western columns. At 16 tiles:
#   column      0   1   2   3   4   5   6   7   8   9  10
#   north row   1   3   5   7   9
#   south row   0   2   4   6   8  10  11  12  13  14  15
# and at 12:
#   column      0   1   2   3   4   5   6   7   8
#   north row   1   3   5
#   south row   0   2   4   6   7   8   9  10  11
# Tile t carries lanes 2t and 2t+1, so lanes run west to east in order,
# four under each north column and two under each of the others.
set slots {}
for {set k 0} {$k < $columns} {incr k} {
  if {$k < $north_tiles} {
    lappend slots [list [expr {2 * $k}] $k south] [list [expr {2 * $k + 1}] $k north]
  } else {
    lappend slots [list [expr {$k + $north_tiles}] $k south]
  }
}

set tile_of_slot {}
foreach slot $slots {
  lassign $slot index column row
  set inst [$block findInst u_tile_$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "abt_tile"} {
    error "u_tile_$index is not an abt_tile instance"
  }
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  $inst setOrient R0
  $inst setLocation [lindex $column_x $column] $y
  $inst setPlacementStatus FIRM
  dict set tile_of_slot $column $row $index
}
if {$tile_count != [llength $slots]} {
  error "$tile_count tiles in the netlist for [llength $slots] slots"
}

# Memory hub
# The hub fills the north part from the last north column to the notch.
# Each SRAM column has a logic channel on its pin side for the address and
# data logic and the hold buffers. A strip along the notch edge takes the
# mask write port.
set hub_y0 $north_y
set column 0
foreach stack $stacks {
  incr column
  set x [snap [microns [expr {$hub_x0 + $column * $logic_channel + ($column - 1) * $sram_w}]] $x_grid]
  set y $hub_y0
  foreach name $stack {
    set inst [dict get $sram_of $name]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set y [expr {$y + [[$inst getMaster] getHeight] + $stack_gap}]
  }
  if {$y - $stack_gap > $die_h - $core_y} {
    error "SRAM column $column ends above the core"
  }
}

# Notch blockages
# No cell and no wire of the top enters the notch. The blockages on M4 and
# M5 stand back 0.1 um from the vertical and the horizontal notch edge, where
# the mask write pins on those layers end.
set pin_clearance [expr {round(0.1 * $dbu)}]
odb::dbBlockage_create $block $notch_x $notch_y $die_w $die_h
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set x0 $notch_x
  set y0 $notch_y
  switch [$layer getName] {
    M4 { set x0 [expr {$notch_x + $pin_clearance}] }
    M5 { set y0 [expr {$notch_y + $pin_clearance}] }
  }
  odb::dbObstruction_create $block $layer $x0 $y0 $die_w $die_h
}

# Taps and rows around the blocks
# The channels leave some ten thousand row pieces under 10 um long. Each
# gets one tap, which is within reach of all its cells, and no endcaps,
# which would double the count to no purpose.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -halo_width_x 1.08 -halo_width_y 1.08

# Pins
# Each group of ports is spread evenly over its stretch of an edge, on
# every n-th track of the pin layer, with its pin ending on the edge.
proc slice {port first count} {
  set names {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend names "$port\[$i\]"
  }
  return $names
}

proc place_pin_row {names layer edge from to} {
  # from and to in database units along the edge
  set routing [[ord::get_db_tech] findLayer $layer]
  set grid [$::block findTrackGrid $routing]
  set along [expr {$edge in {south notch_south} ? "x" : "y"}]
  set tracks {}
  foreach position [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    if {$position > $from && $position < $to} {
      lappend tracks $position
    }
  }
  set count [llength $names]
  set step [expr {[llength $tracks] / $count}]
  if {$step < 2} {
    error "[llength $names] pins do not fit on $layer from [microns $from] to [microns $to]"
  }
  set lead [expr {([llength $tracks] - $step * ($count - 1)) / 2}]
  set depth 0.096
  set i 0
  foreach name $names {
    set position [microns [lindex $tracks [expr {$lead + $i * $step}]]]
    switch $edge {
      south {
        place_pin -pin_name $name -layer $layer -pin_size [list 0.024 $depth] \
          -location [list $position [expr {$depth / 2}]]
      }
      west {
        place_pin -pin_name $name -layer $layer -pin_size [list $depth 0.024] \
          -location [list [expr {$depth / 2}] $position]
      }
      notch_west {
        place_pin -pin_name $name -layer $layer -pin_size [list $depth 0.024] \
          -location [list [expr {[microns $::notch_x] - $depth / 2}] $position]
      }
      notch_south {
        place_pin -pin_name $name -layer $layer -pin_size [list 0.024 $depth] \
          -location [list $position [expr {[microns $::notch_y] - $depth / 2}]]
      }
    }
    incr i
  }
}

# Scores and gradients, south edge, each lane under its tile's column
for {set k 0} {$k < $columns} {incr k} {
  set names {}
  foreach row {south north} {
    if {![dict exists $tile_of_slot $k $row]} {
      continue
    }
    set tile [dict get $tile_of_slot $k $row]
    foreach lane [list [expr {2 * $tile}] [expr {2 * $tile + 1}]] {
      lappend names {*}[slice score_s [expr {32 * $lane}] 32] \
        {*}[slice score_dp [expr {32 * $lane}] 32] {*}[slice grad_data [expr {16 * $lane}] 16]
    }
  }
  set x [lindex $column_x $k]
  place_pin_row $names M5 south $x [expr {$x + $tile_w}]
}

# Beat control, south edge under the channel west of the hub's column
set control [concat score_valid score_ready [slice score_row 0 7] [slice score_col 0 10] grad_valid grad_credit]
place_pin_row $control M5 south [expr {[lindex $column_x [expr {$north_tiles - 1}]] + $tile_w}] \
  [lindex $column_x $north_tiles]

# Test, ring and statistics ports, west edge
# Each tile's chain pins stand in the tile row that holds it. The ring and
# the statistics load port take the north half, nearest the ring node and
# the load registers at the west end.
set south_chains {}
set north_chains {}
foreach slot $slots {
  lassign $slot index column row
  set pins [concat [slice scan_in [expr {4 * $index}] 4] [slice scan_out [expr {4 * $index}] 4]]
  if {$row eq "south"} {
    lappend south_chains {*}$pins
  } else {
    lappend north_chains {*}$pins
  }
}
set tile_chains [expr {4 * $tile_count}]
set top_chains [concat [slice scan_in $tile_chains 4] [slice scan_out $tile_chains 4]]
place_pin_row [concat scan_en test_mode $south_chains $top_chains] M4 west \
  $south_y [expr {$south_y + $tile_h}]

set ring [concat ring_rst_n ring_clk ring_in_valid [slice ring_in_data 0 48] \
  ring_out_valid [slice ring_out_data 0 48] [slice scan_in [expr {$tile_chains + 4}] 1] \
  [slice scan_out [expr {$tile_chains + 4}] 1]]
set stats [concat stat_wr_valid stat_wr_ready [slice stat_wr_row 0 7] [slice stat_wr_data 0 64]]
place_pin_row [concat $ring $stats $north_chains] M4 west $north_y [expr {$die_h - $core_y}]

# Clock and reset at the inner corner of the notch, mask writes on its edges
# The write data face the banks on the vertical edge, address and
# handshake run east from the corner on the horizontal one.
set corner_span [expr {round(2.0 * $dbu)}]
place_pin_row {clk rst_n} M5 notch_south $notch_x [expr {$notch_x + $corner_span}]
place_pin_row [concat mask_wr_valid mask_wr_ready [slice mask_wr_addr 0 11]] M5 notch_south \
  [expr {$notch_x + $corner_span}] [expr {$notch_x + 20 * $corner_span}]
place_pin_row [slice mask_wr_data 0 64] M4 notch_west [expr {max($hub_y0, $notch_y + $corner_span)}] \
  [expr {$die_h - $core_y}]

foreach term [$block getBTerms] {
  if {![llength [$term getBPins]]} {
    error "port [$term getName] has no pin"
  }
}

# Reports
set report [open $::env(REPORTS)/top_floorplan.txt w]
puts $report [format "die %.3f x %.3f um, bounding box %.0f um2" [microns $die_w] [microns $die_h] \
  [expr {[microns $die_w] * [microns $die_h]}]]
puts $report [format "notch from (%.3f, %.3f) um, %.3f x %.3f um" [microns $notch_x] [microns $notch_y] \
  [microns [expr {$die_w - $notch_x}]] [microns [expr {$die_h - $notch_y}]]]
puts $report [format "tile %.3f x %.3f um, column pitch %.3f um, channel %.3f um (planned %.3f), west end %.3f um" \
  $tile_w_um $tile_h_um [microns $pitch] [microns [expr {$pitch - $tile_w}]] $channel [microns $west_end]]
puts $report [format "south row at y %.3f um, north row at y %.3f um, spine %.3f um" \
  [microns $south_y] [microns $north_y] [microns [expr {$north_y - $south_y - $tile_h}]]]
puts $report [format "hub from x %.3f um, logic channels %.3f um" [microns $hub_x0] [microns $logic_channel]]
puts $report [format "%d tiles in %d columns, %d of them north, hub of %d SRAM columns, spine east of the notch corner %.3f um" \
  $tile_count $columns $north_tiles [llength $stacks] [microns [expr {$notch_y - $south_y - $tile_h}]]]
close $report

write_stage
