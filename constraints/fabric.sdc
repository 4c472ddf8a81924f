# Crossings between clk and hclk, in the modes where the two run apart

# Configuration bits cross from hclk into clk synchronizers, and the counter
# snapshot, core reset and BIST status cross back by request and acknowledge.
# The clocks are asynchronous, so each way is bounded to one clk period.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
