# Shared by flow/chip_top.tcl and flow/chip_top_timing.tcl: the test top's
# flip-flop, which port of the block each of its flip-flops serves on which
# clock, and the top's constraints.

set chip_flop DFFHQNx1_ASAP7_75t_R

# The clock of each port's flip-flop in the top: the ports with a
# functional budget by their budget's clock, and scan_en and scan_out on
# clk, which the shift mode times. The other ports (rst_n, trst_n,
# scan_mode) join ports of the top directly.
set chip_budgets {
    clk {s_axis_pix_tdata s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tuser s_axis_pix_tready
         m_axis_enc_tready m_axis_enc_tdata m_axis_enc_tvalid m_axis_enc_tlast scan_in scan_en scan_out}
    hclk {ahb_hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
          ahb_hreadyout ahb_hrdata ahb_hresp}
    tck {tms tdi tdo}
}

# the clock of a port (bus bits by their bus), or "" for a port without one
proc chip_clock_of {name} {
    global chip_budgets
    regsub {\[\d+\]$} $name {} base
    foreach {clock bases} $chip_budgets {
        if {$base in $bases} {
            return $clock
        }
    }
    return ""
}

# a plain name for a bus bit: ahb_haddr[3] -> ahb_haddr_3
proc chip_flat_name {name} {
    regsub {\[(\d+)\]$} $name {_\1} flat
    return $flat
}

# The top's constraints, for a mode (func or shift) and a side: "view"
# times the block by its view, whose arcs hold the block's derates already,
# so the block is not derated again; "flat" times the block's own netlist,
# which takes the block's derates. Clocks, uncertainty and the exceptions between
# clocks are the block's own for the mode. In func, scan is off; in shift,
# scan_mode is held and scan_en is free, as the shift view was written.
proc chip_write_sdc {path mode side} {
    if {$side ni {view flat}} {
        fail "no side $side: view or flat"
    }
    set file [open $path.tmp w]
    puts $file "# Written by flow/chip_top_common.tcl for the test top, mode $mode, side $side; times in ps."
    if {$mode eq "func"} {
        puts $file {create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * 1111}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * 2500}] [get_clocks hclk]
set_clock_uncertainty -setup [expr {0.03 * 20000}] [get_clocks tck]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_pins u_launch_scan_en/QN]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]}
    } elseif {$mode eq "shift"} {
        puts $file {create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * 10000}] [get_clocks {clk hclk}]
set_clock_uncertainty -setup [expr {0.03 * 20000}] [get_clocks tck]
set_case_analysis 1 [get_ports scan_mode]}
    } else {
        close $file
        fail "no mode $mode: func or shift"
    }
    puts $file {set_clock_uncertainty -hold 10 [get_clocks {clk hclk tck}]
set_load 3 [all_outputs]
set core_period [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05}
    if {$side eq "view"} {
        puts $file {set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
set_timing_derate -late -cell_delay 1.0 [get_cells u_block]}
    } else {
        puts $file {set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only}
    }
    close $file
    file rename -force $path.tmp $path
}
