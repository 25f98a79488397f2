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
# their straps take about 16% and 10% of the tracks. M8 and M9 carry supply
# alone, at the kit's widest 2 um with the 1 um spacing that wide metal needs.
# Each tile draws about 18 mA, which the sign-off analysis takes in at the
# middle of each of its M5 pin straps, so the M6 pitch of 4.32 um keeps a
# crossing within 2.2 um of that point, and M7 at 10.8 um and M8 at 6 um
# shorten the path from there up to the bumps on M9.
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
# Each tile brings its supply out as M5 straps over its height; the top's
# M6 straps land on them.
define_pdn_grid -name tile_supply -macro -cells abt_tile -voltage_domains CORE -halo 0.3
add_pdn_connect -grid tile_supply -layers {M5 M6}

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
