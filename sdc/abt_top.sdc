# abt_top, functional and scan shift modes (SIGNOFF_MODE, default func)

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

set_units -time ps -capacitance fF

# Clocks
# The functional core period in ps is the constraints' one parameter: 889
# for the released block, and a speed grade's own through CLK_PERIOD, which
# the flow and the grade's sign-off configuration set. The ring clock and
# scan shift keep their periods.
set func_period 889
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
  set func_period $::env(CLK_PERIOD)
}
if {$mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period $func_period
  set ring_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry 10%.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Test control
# scan_en selects the scan inputs and opens every clock gate, and test_mode
# bypasses the reset synchronizers, so functional timing holds both low.
# In shift mode test_mode is held high for the whole test and scan_en is a
# timed input.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# The port budgets keep their shares of the core period: the released
# block's budgets at 889 ps, scaled with the period and rounded up to the ps
# (scores 40%, gradients 45%, mask writes 35%, row statistics 50%).
foreach {ports delay} {score 356 grad 400 mask_wr 311 stat_wr 444} {
  set ${ports}_budget [expr {int(ceil($delay * $core_period / 889.0))}]
}

proc budget {clock direction delay ports} {
  set_${direction}_delay {*}$clock -max $delay $ports
  set_${direction}_delay {*}$clock -min 0 $ports
}

if {$mode eq "func"} {
  # Scores, south edge
  budget $core input $score_budget [get_ports {score_valid score_row[*] score_col[*] score_s[*] score_dp[*]}]
  budget $core output $score_budget [get_ports score_ready]

  # Gradients, south edge
  budget $core output $grad_budget [get_ports {grad_valid grad_data[*]}]
  budget $core input $grad_budget [get_ports grad_credit]

  # Mask writes, notch edges
  budget $core input $mask_wr_budget [get_ports {mask_wr_valid mask_wr_addr[*] mask_wr_data[*]}]
  budget $core output $mask_wr_budget [get_ports mask_wr_ready]

  # Row statistics, west edge
  budget $core input $stat_wr_budget [get_ports {stat_wr_valid stat_wr_row[*] stat_wr_data[*]}]
  budget $core output $stat_wr_budget [get_ports stat_wr_ready]

  # Register ring, west edge
  budget $ring input 2500 [get_ports {ring_in_valid ring_in_data[*]}]
  budget $ring output 2500 [get_ports {ring_out_valid ring_out_data[*]}]

  # Resets
  # Both resets are asynchronous and reach only the first stage of their
  # synchronizer while test_mode is low. The bound keeps the wire short, and
  # the synchronizer makes the hold check meaningless.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_pins {u_core_reset_sync.meta*/D}]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay 2500 -ignore_clock_latency -from [get_ports ring_rst_n] \
    -to [get_pins {u_ring_reset_sync.meta*/D}]
  set_false_path -hold -from [get_ports ring_rst_n]
} else {
  # In shift mode the tester drives every port against its own clock, with
  # 30% of the period outside, and the resets go straight to the registers.
  set outside [expr {round(0.3 * $core_period)}]
  budget $core input $outside [get_ports {rst_n score_valid score_row[*] score_col[*] score_s[*] score_dp[*] \
    grad_credit mask_wr_valid mask_wr_addr[*] mask_wr_data[*] stat_wr_valid stat_wr_row[*] stat_wr_data[*]}]
  budget $core output $outside [get_ports {score_ready grad_valid grad_data[*] mask_wr_ready stat_wr_ready}]
  budget $ring input $outside [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
  budget $ring output $outside [get_ports {ring_out_valid ring_out_data[*]}]
}

# Scan, west edge
# With N tiles there are 4N + 5 chains: four a tile and the top's four run on
# clk, and the last one, 4N + 4, on ring_clk. In shift mode the tester keeps
# 30% of the period outside, so the top's wires to the tiles have the rest. In the functional mode the chains carry nothing, since
# scan_en is held low, and the ports keep a nominal 100 ps so that the long
# wires to the eastern tiles stay constrained without setting the outline.
if {$mode eq "shift"} {
  set scan_outside [expr {round(0.3 * $core_period)}]
} else {
  set scan_outside 100
}
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_chains_in {}
set core_chains_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_chains_in "scan_in\[$chain\]"
  lappend core_chains_out "scan_out\[$chain\]"
}
if {$mode eq "shift"} {
  budget $core input $scan_outside [get_ports scan_en]
}
budget $core input $scan_outside [get_ports $core_chains_in]
budget $core output $scan_outside [get_ports $core_chains_out]
set ring_scan_outside [expr {round(0.3 * $ring_period)}]
budget $ring input $ring_scan_outside [get_ports "scan_in\[$ring_chain\]"]
budget $ring output $ring_scan_outside [get_ports "scan_out\[$ring_chain\]"]

# Clock crossings
# clk and ring_clk are asynchronous. Every crossing passes a two-flop
# synchronizer or is held data qualified by one, so each direction is bounded
# by one core period for setup and has no hold check. In shift mode the bound
# is the shift period, because scan_en comes in against clk and also reaches
# the ring node's clock gates, and one shift cycle is all it needs.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
