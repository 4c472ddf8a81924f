# Timing scenes of the back end: every mode at the slow and the fast corner,
# in one session, so that each repair sees them all. The macros have a
# typical view only, which serves at both corners.

set modes {func shift bist}
set corners {slow fast}

# Read the kit, a stage's database and every mode's constraints. The first
# mode read is the one that commands without a scene report.
proc open_scenes {name} {
    global build modes
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(STD_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    set libs [dict create \
        slow [concat $::env(STD_LIBS_SLOW) $::env(MACRO_LIBS)] \
        fast [concat $::env(STD_LIBS_FAST) $::env(MACRO_LIBS)]]
    foreach lib [concat [dict get $libs slow] $::env(STD_LIBS_FAST)] {
        read_liberty $lib
    }
    read_db $build/$name.odb
    read_modes
    foreach mode $modes {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $libs $corner]
        }
    }
    set_mode [lindex $modes 0]
    set_wire_values
    set_layout_dont_use
    set_layers
}

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so every mode is read again after the tree is built.
proc read_modes {} {
    global modes
    foreach mode $modes {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode $modes {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
        set_mode [lindex $modes 0]
    }
}

proc scene_names {} {
    lmap scene [sta::scenes] {$scene name}
}

# Setup and hold of every scene, one line each, into the stage's summary,
# with the worst paths of each beside it.
proc report_scenes {stage title} {
    global build
    set prefix $build/reports/${stage}_timing
    set summary [open $prefix.summary.txt w]
    puts $summary $title
    puts $summary [format "%-12s %10s %12s %10s %12s %8s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS" "hold ends"]
    foreach scene [scene_names] {
        set failing [llength [find_timing_paths -path_delay min -scenes $scene \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
        puts $summary [format "%-12s %10.1f %12.1f %10.1f %12.1f %8d" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene] $failing]
        report_checks -path_delay max -scenes $scene -group_path_count 5 \
            -fields {slew cap fanout} -digits 1 > $prefix.$scene.setup.txt
        report_checks -path_delay min -scenes $scene -group_path_count 5 \
            -digits 1 > $prefix.$scene.hold.txt
    }
    close $summary
    puts [read [open $prefix.summary.txt]]
}

# Design-rule repair of the scan ports' nets. Case analysis holds scan_en
# and scan_mode constant in every mode, and the slews of a constant net are
# not timed, so repair_design passes them over while sign-off judges them
# (scan_en reached 52 clock-gate test enables at 363 ps, against 320). The
# case analysis is lifted for one repair and then set again as each mode's
# constraints had it.
proc repair_test_nets {} {
    global build modes
    set ports [get_ports {scan_en scan_mode}]
    set held [dict create]
    foreach mode $modes {
        set_mode $mode
        write_sdc $build/reports/held_$mode.sdc
        set file [open $build/reports/held_$mode.sdc]
        set lines [regexp -all -inline -line {^set_case_analysis .*get_ports \{?scan_(en|mode)\}?.*$} [read $file]]
        close $file
        dict set held $mode [lmap {line name} $lines {set line}]
        if {[llength [dict get $held $mode]] != 2} {
            fail "mode $mode holds [llength [dict get $held $mode]] of scan_en and scan_mode, not both"
        }
        unset_case_analysis $ports
    }
    repair_design -case_ports
    dict for {mode lines} $held {
        set_mode $mode
        foreach line $lines {
            eval $line
        }
    }
    set_mode [lindex $modes 0]
}
