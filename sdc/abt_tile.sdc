# abt_tile, functional and scan shift modes (SIGNOFF_MODE, default func)

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

set_units -time ps -capacitance fF

# clk
# The functional period in ps is the constraints' one parameter: 889 for the
# released tile, and a speed grade's own through CLK_PERIOD, which the flow
# and the grade's sign-off configuration set.
set core_period 889
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
  set core_period $::env(CLK_PERIOD)
}
if {$mode eq "shift"} {
  set period 10000
} else {
  set period $core_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test control
# scan_en selects the scan inputs and opens every clock gate, so functional
# timing holds it low. In shift mode it is a timed input.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every port outside the clock gets 65% of the period, taken from the mean
# clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(0.65 * $period)}]

# Lanes, south edge
set lanes [get_ports {lane_valid lane_s[*] lane_dp[*]}]
set_input_delay {*}$outside -max $budget $lanes
set_input_delay {*}$outside -min 0 $lanes

# Broadcast, north edge
set broadcast [get_ports {stat_l[*] stat_d[*] keep[*]}]
set_input_delay {*}$outside -max $budget $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# Reset, already synchronous to clk at the top
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Gradients, south edge
set_output_delay {*}$outside -max $budget [get_ports {grad[*]}]
set_output_delay {*}$outside -min 0 [get_ports {grad[*]}]

# Scan, west edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
