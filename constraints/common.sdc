# Shared by every mode, after its clocks and case analysis

source /opt/signoff/sdc.tcl

# every port: BUFx2 driver, 3 fF load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 3 [all_inputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have only a typical view, so their arcs take 10% and their
# setup checks 10% more.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only

# pixel input stream
set pixel_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tuser}]
set pixel_outputs [get_ports s_axis_pix_tready]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max 450 $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs

# coded output stream
set coded_inputs [get_ports m_axis_enc_tready]
set coded_outputs [get_ports {m_axis_enc_tdata[*] m_axis_enc_tvalid m_axis_enc_tlast}]
set_input_delay {*}$outside -max 550 $coded_inputs
set_input_delay {*}$outside -min 0 $coded_inputs
set_output_delay {*}$outside -max 550 $coded_outputs
set_output_delay {*}$outside -min 0 $coded_outputs

# configuration slave, its reset included
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 1100 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1100 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# test access port; tdo leaves on the falling edge, so it has half a period
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 8000 [get_ports tdo]
set_output_delay {*}$outside -min 0 [get_ports tdo]

# The core reset pin is asynchronous and feeds only the three-flip-flop reset
# synchronizer (and the reset bypass in scan mode), so it is bounded to one
# core period and has no hold check.
set core_period [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP flip-flops asynchronously, even with tck stopped.
# Recovery is bounded to half a tck period and removal is not checked.
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# The BIST request crosses from tck into a clk synchronizer, and done and the
# held fail bits come back into the TAP, where done qualifies the fail bits.
# tck is asynchronous to clk, so both ways are bounded to one clk period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
