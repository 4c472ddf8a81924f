# Boundary timing of the hand-off Liberty view of one mode (VIEWS_MODE, func
# or shift) against the flat block, at one corner (VIEWS_CORNER). Run once with VIEWS_SIDE=flat on the final database
# and once with VIEWS_SIDE=view on the view in a wrapper; each writes, for
# every port that the budgets below name, its worst setup and hold slack to
# VIEWS_TABLE, and flow/compare_views_timing.py compares the two tables. The
# flat side adds the clock-tree insertion of clk and hclk, which the script
# compares with the view's clock-tree arcs.
#
# Both sides use the same plain budgets: each port is timed against the edge
# of its clock at the block's clock port, with no external delay, so that a
# chip clocking the block at its ports sees what the flat block sees. The
# flat side keeps everything else of the mode's constraints (case analysis,
# derates, exceptions) and, as the view was written, no driving cell and in
# shift no case analysis on scan_en. The view side has the clocks propagated from the wrapper's ports,
# so that the view's clock-tree arcs give the block's insertion, and no
# derates, since its arcs were written with them.
source flow/common.tcl

set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set table_file $::env(VIEWS_TABLE)
set wrapper_file $::env(VIEWS_WRAPPER)
set mode func
if {[info exists ::env(VIEWS_MODE)] && $::env(VIEWS_MODE) ne ""} {
    set mode $::env(VIEWS_MODE)
}

# clock, period in ps, ports timed against it, for each mode. In shift the
# scan ports and scan_en are timed, with scan_en free as the view was
# written; clk and hclk come from one tester clock, so a chain that starts
# or ends on hclk is timed against clk.
set mode_budgets {
    func {
        clk 1111 {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tuser s_axis_pix_tready
                  m_axis_enc_tready m_axis_enc_tdata[*] m_axis_enc_tvalid m_axis_enc_tlast scan_in[*]}
        hclk 2500 {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
                   ahb_hreadyout ahb_hrdata[*] ahb_hresp}
        tck 20000 {tms tdi tdo}
    }
    shift {
        clk 10000 {scan_in[*] scan_en scan_out[*]}
        hclk 10000 {}
        tck 20000 {}
    }
}
if {![dict exists $mode_budgets $mode]} {
    fail "no budgets for mode $mode: func or shift"
}
set budgets [dict get $mode_budgets $mode]

proc plain_budgets {replace} {
    global budgets
    foreach {clock period patterns} $budgets {
        if {$patterns eq ""} {
            continue
        }
        foreach port [get_ports $patterns] {
            if {[get_property $port direction] eq "input"} {
                if {$replace} {
                    unset_input_delay -clock $clock $port
                }
                set_input_delay 0 -clock $clock $port
            } else {
                if {$replace} {
                    unset_output_delay -clock $clock $port
                }
                set_output_delay 0 -clock $clock $port
            }
        }
    }
}

# worst slack of the paths from an input port or to an output port, or "none"
proc port_slack {port delay} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    set worst none
    foreach path $paths {
        set slack [$path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "none"} {
        return none
    }
    # seconds to ps
    format %.2f [expr {$worst * 1e12}]
}

proc write_table {} {
    global budgets table_file
    set file [open $table_file.tmp w]
    puts $file "# port setup_ps hold_ps"
    set count 0
    foreach {clock period patterns} $budgets {
        if {$patterns eq ""} {
            continue
        }
        foreach port [get_ports $patterns] {
            puts $file "[get_full_name $port] [port_slack $port max] [port_slack $port min]"
            incr count
        }
    }
    close $file
    file rename -force $table_file.tmp $table_file
    puts "views_timing: $count ports written to $table_file"
}

if {$side eq "flat"} {
    foreach input [list $build/final.odb $build/final_$corner.spef] {
        if {![file exists $input]} {
            fail "cannot read $input"
        }
    }
    read_kit $corner
    read_db $build/final.odb
    set ::clock_tree_built 1
    rename set_driving_cell views_set_driving_cell
    proc set_driving_cell {args} {}
    rename set_case_analysis views_set_case_analysis
    proc set_case_analysis {args} {
        if {$::mode eq "shift" && [llength $args] == 2
                && [lsort [lmap port [lindex $args 1] {get_full_name $port}]] eq {scan_en}} {
            incr ::views_cases_left
            return
        }
        views_set_case_analysis {*}$args
    }
    set ::views_cases_left 0
    read_sdc constraints/$mode.sdc
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
    rename set_case_analysis {}
    rename views_set_case_analysis set_case_analysis
    if {$mode eq "shift" && $::views_cases_left != 1} {
        fail "the shift constraints held scan_en $::views_cases_left times, not once"
    }
    set_propagated_clock [all_clocks]
    read_spef $build/final_$corner.spef
    plain_budgets 1
    write_table

    # The clock-tree insertion of clk and hclk without derates, latest and
    # earliest rising arrival at their register and macro clock pins, from
    # a sharp edge at the port, for the view's clock-tree arcs. tck is left
    # out: its registers take both edges.
    unset_timing_derate
    set file [open $table_file a]
    foreach clock {clk hclk} {
        set latest ""
        set earliest ""
        foreach pin [all_registers -clock $clock -clock_pins] {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {$late eq "" || $early eq ""} {
                fail "no rising arrival at [get_full_name $pin]"
            }
            if {$latest eq "" || $late > $latest} {
                set latest $late
            }
            if {$earliest eq "" || $early < $earliest} {
                set earliest $early
            }
        }
        if {$latest eq ""} {
            fail "no register clock pin on $clock"
        }
        puts $file [format "clock:%s %.2f %.2f" $clock $latest $earliest]
    }
    close $file

    # The wrapper for the view side: the block's signal ports, buses whole.
    set buses [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set direction [string tolower [$bterm getIoType]]
        if {[regexp {^(.*)\[(\d+)\]$} $name all base bit]} {
            if {[dict exists $buses $base]} {
                lassign [dict get $buses $base] direction high
                dict set buses $base [list $direction [expr {max($high, $bit)}]]
            } else {
                dict set buses $base [list $direction $bit]
            }
        } else {
            dict set buses $name [list $direction -1]
        }
    }
    set file [open $wrapper_file.tmp w]
    puts $file "// Generated by flow/check_views_timing.tcl from the final layout's ports; do not edit."
    puts $file "module views_top ("
    set names [lsort [dict keys $buses]]
    set lines {}
    foreach name $names {
        lassign [dict get $buses $name] direction high
        set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
        lappend lines "    $direction $range$name"
    }
    puts $file "[join $lines ",\n"]\n);"
    puts $file "    $design u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file
    file rename -force $wrapper_file.tmp $wrapper_file
    puts "views_timing: wrapper with [llength $names] ports written to $wrapper_file"
} elseif {$side eq "view"} {
    foreach input [list $::env(VIEWS_LIB) $wrapper_file] {
        if {![file exists $input]} {
            fail "cannot read $input"
        }
    }
    read_liberty $::env(VIEWS_LIB)
    read_verilog $wrapper_file
    link_design views_top
    foreach {clock period patterns} $budgets {
        create_clock -name $clock -period $period [get_ports $clock]
        set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    }
    set_clock_uncertainty -hold 10 [get_clocks {clk hclk tck}]
    set_propagated_clock [all_clocks]
    set_load 3 [all_outputs]
    set_load 3 [all_inputs]
    plain_budgets 0
    write_table
} else {
    fail "VIEWS_SIDE is $side, not flat or view"
}
