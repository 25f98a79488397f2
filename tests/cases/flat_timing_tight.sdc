# abt_top constraints with clk 200 ps short, which flat timing must fail

source sdc/abt_top.sdc
create_clock -name clk -period [expr {$core_period - 200}] [get_ports clk]
