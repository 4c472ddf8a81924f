# Scan shift mode, times in ps and loads in fF

# One tester clock drives clk and hclk, so the two are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * 10000}] [get_clocks {clk hclk}]
set_clock_uncertainty -setup [expr {0.03 * 20000}] [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk tck}]

# shift through the chains
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# scan ports, a fifth of the shift period outside
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
