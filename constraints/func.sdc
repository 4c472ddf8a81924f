# Functional mode, times in ps and loads in fF

# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * 1111}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * 2500}] [get_clocks hclk]
set_clock_uncertainty -setup [expr {0.03 * 20000}] [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk tck}]

# Scan is off in this mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST select is not held here. It switches in functional operation when
# MBIST_RUN is loaded or dropped, so its paths to the datapath resets, the
# port flags and the collars' selects are timed at speed in this mode.

source constraints/common.sdc
source constraints/fabric.sdc

# Scan inputs reach only the chain heads' scan-data pins, which scan_en = 0
# deselects here, but the timer cannot see through the flip-flop's own
# multiplexer, so they keep the pixel input's budget to stay constrained.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
