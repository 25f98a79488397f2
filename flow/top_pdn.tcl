# abt_top power grid: rails, straps up to the M9 block pins, tile and SRAM supplies

source flow/open.tcl

foreach {name type} {VDD POWER VSS GROUND} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# Straps
# M5 serves the rows of the strip, the channels and the hub, and stops at
# every block. M6 and M7 are shared with the top's wires over the tiles, so
# their straps take about 16% and 10% of the tracks (M6 twice that over the
# tiles). M8 and M9 carry supply alone, at the kit's widest 2 um with the
# 1 um spacing that wide metal needs.
# Each tile draws about 18 mA through its own M5 pin straps, and M7 at
# 10.8 um and M8 at 6 um shorten the path from there up to the bumps on M9.
# The tiles take their M6 from their own grid below.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 4.32
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 5.2
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 21.6 -offset 5.2

# Vias
# Cut pitches on V6 and V8 keep the via arrays within the deck's spacing
# (45 nm on V6), which pdngen's default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Each tile brings its supply out as M5 straps over its height, 0.12 um wide
# (3.9 ohm/um), and each crossing with M6 takes two V5 cuts. Over the tiles
# M6 runs at half the core pitch, so that no point of a pin strap lies more
# than 1.08 um from a crossing and each strap has twice the cuts. The grid is
# laid from each tile's origin, so every tile sees the same crossings
# whatever its row: the 114.48 um between the rows is not a whole number of
# core pitches. The offset keeps the core's straps of the south row, and
# pdngen leaves the core's M6 out over each tile.
define_pdn_grid -name tile_supply -macro -cells abt_tile -voltage_domains CORE -halo 0.3
add_pdn_stripe -grid tile_supply -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.54
add_pdn_connect -grid tile_supply -layers {M5 M6}
add_pdn_connect -grid tile_supply -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# The SRAM supply pins run east to west on M4 across the macro. M5 straps
# over the macro join them to M6, starting 1.5 um in from the pin edge so
# that the west pins stay open.
define_pdn_grid -name sram_supply -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -voltage_domains CORE -halo 0.3
add_pdn_stripe -grid sram_supply -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid sram_supply -layers {M4 M5}
add_pdn_connect -grid sram_supply -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_stage
