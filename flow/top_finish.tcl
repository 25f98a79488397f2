# abt_top fill, the final database and netlist, and the closing figures

set ::clock_tree_built 1
source flow/top_corners.tcl
set_propagated_clock [all_clocks]

# Fill
# The rows were filled ahead of routing; this closes what an ECO opened,
# with plain fillers only, since decap cells placed after routing can break
# spacing to the wires over them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Written ahead of extraction, which would drop the router's patches
write_stage
set final [file rootname $::env(OUTPUT)]
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $final.spef
read_extraction $final.spef
report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/top_final_electrical.txt
report_tree $::env(REPORTS)/top_final_clock.txt

# Cells by class
# Synthesized cells are told from those that layout added by their names in
# the synthesized netlist. Among the added ones, buffers at a port are port
# buffers, those named by the hold repair are hold buffers and those of the
# tree are clock buffers; the rest are repeaters.
proc cell_class {inst synthesized} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return blocks }
  if {[string match TAPCELL* $name]} { return taps }
  if {[regexp {^(FILLER|DECAP)} $name]} { return fill }
  if {[string match ICG* $name]} { return "clock gates" }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} { return flops }
  if {[dict exists $synthesized [$inst getName]]} { return logic }
  if {[string match hold* [$inst getName]]} { return "hold buffers" }
  if {[regexp {^clkbuf|_clock_buffer$} [$inst getName]]} { return "clock buffers" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return "port buffers"
    }
  }
  return repeaters
}

set synthesized {}
set synthesized_count {}
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(\S+_ASAP7_75t_\w+|fakeram\S*|abt_tile)\s+(\S+)\s*\($} $line -> master name]} {
    dict set synthesized [string map {\\ {}} $name] $master
  }
}
close $netlist

set placed_count {}
foreach inst [$block getInsts] {
  dict incr placed_count [cell_class $inst $synthesized]
}

set report [open $::env(REPORTS)/top_final_cells.txt w]
puts $report [format "%-16s %8s" class placed]
set total 0
foreach class {logic flops "clock gates" "clock buffers" "port buffers" "hold buffers" repeaters taps fill blocks} {
  set count [expr {[dict exists $placed_count $class] ? [dict get $placed_count $class] : 0}]
  puts $report [format "%-16s %8d" $class $count]
  incr total $count
}
puts $report [format "%-16s %8d" total $total]
puts $report [format "%-16s %8d" synthesized [dict size $synthesized]]
close $report

# Cells by threshold voltage, without fill and taps
set counts {}
set logic 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} continue
  dict incr counts $flavour
  incr logic
}
set report [open $::env(REPORTS)/top_vt_shares.txt w]
foreach {flavour label} {R RVT L LVT SL SLVT} {
  set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
  puts $report [format "%-5s %6d %5.1f%%" $label $count [expr {100.0 * $count / $logic}]]
}
close $report
report_cell_usage > $::env(REPORTS)/top_final_usage.txt
report_design_area

# Static IR drop from the bumps
# The package lands on the M9 straps through micro-bumps of 16 um. Each rail
# has a square array of 43.2 um pitch, on every other strap of its own, and
# the two rails are staggered by half a pitch both ways, so that the nearest
# bumps stand 30.5 um apart. The rows are centred on the die, six a rail.
# Bumps whose pad would leave the die or enter the notch are left out. The
# sources for sign-off are written beside, as points on the strap under
# each bump.
set bump_pitch 43.2
set bump_size 16.0
set die [$block getDieArea]
set die_w [microns [$die xMax]]
set die_h [microns [$die yMax]]
set notch_x [expr {0.6 * $die_w}]
set notch_y [expr {0.5 * $die_h}]
set rows [expr {int(($die_h - $bump_size - $bump_pitch / 2) / $bump_pitch) + 1}]
set first_row [expr {($die_h - ($rows - 1) * $bump_pitch - $bump_pitch / 2) / 2}]

proc strap_centers {net_name layer_name} {
  set centers {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend centers [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  return [lsort -real -index 0 $centers]
}

set bump_report [open $::env(REPORTS)/top_bumps.toml w]
puts $bump_report "\[power\]"
foreach {net volts column_phase row_offset} [list VDD 0.63 0 0.0 VSS 0.0 1 [expr {$bump_pitch / 2}]] {
  set half [expr {$bump_size / 2}]
  set vsrc [open $::env(REPORTS)/top_bumps_$net.csv w]
  set points {}
  set bumps 0
  set index 0
  foreach strap [strap_centers $net M9] {
    lassign $strap x y0 y1
    if {[incr index] % 2 != $column_phase} continue
    if {$x - $half < 0 || $x + $half > $die_w} continue
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$first_row + $row_offset + $row * $bump_pitch}]
      if {$y - $half < max(0, $y0) || $y + $half > min($die_h, $y1)} continue
      if {$x + $half > $notch_x && $y + $half > $notch_y} continue
      puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_size $volts]
      foreach step {-6 -2 2 6} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
      }
      incr bumps
    }
  }
  close $vsrc
  puts $bump_report "sources.$net = \[[join $points {, }]\]"
  puts "bumps of $net: $bumps"
}
close $bump_report

# The tile's timing view carries no power, so each tile draws the 12.4 mW
# of its own sign-off at the typical corner (TILE_POWER_MW), and each SRAM
# the planned figure.
set tile_power [expr {[info exists ::env(TILE_POWER_MW)] ? $::env(TILE_POWER_MW) : 12.4}]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    abt_tile { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_power * 1e-3}] }
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 2.0e-3 }
    fakeram7_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 1.0e-3 }
  }
}
report_power -corner slow > $::env(REPORTS)/top_final_power.txt
set ir $::env(REPORTS)/top_final_ir.txt
close [open $ir w]
foreach net {VDD VSS} {
  with_output_to_variable text {
    analyze_power_grid -net $net -corner slow -vsrc $::env(REPORTS)/top_bumps_$net.csv \
      -voltage_file $::env(REPORTS)/top_ir_$net.csv
  }
  puts $text
  set report [open $ir a]
  puts $report "$net, tile power $tile_power mW\n$text"
  close $report
}
