# The constraints of one mode (CHECK_MODE) against a placed database
source flow/common.tcl

set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_2_detail.odb"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
read_kit
read_db $checked_db
set failures 0

proc fail_check {message} {
    global failures mode
    puts "FAIL $mode: $message"
    incr failures
}

# A name that matches nothing is only a warning when the file is read.
tee -variable messages -quiet [list read_sdc constraints/$mode.sdc]
foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
        fail_check "constraints/$mode.sdc: $line"
    }
}

# check_setup prints a warning line for each kind of problem, with one
# indented line for each port or pin.
tee -variable report -quiet {check_setup -verbose}
set kind ""
set bounded 0
foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> kind]} {
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        if {[string trim $line] ne ""} {
            fail_check "check_setup: $line"
        }
        continue
    }
    switch -glob -- $kind {
        "input ports missing set_input_delay" {
            # The asynchronous resets have a set_max_delay and no input delay.
            # An input whose paths go untimed still shows up below, at its
            # unconstrained endpoints.
        }
        "unconstrained endpoint*" {
            # check_setup counts an endpoint that only a set_max_delay from an
            # unclocked input bounds (the reset synchronizer's first stage) as
            # unconstrained, so such an endpoint is looked up once more.
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max -group_path_count 1]]} {
                incr bounded
            } else {
                fail_check "unconstrained endpoint $name"
            }
        }
        default {
            fail_check "$kind: $name"
        }
    }
}

if {$failures} {
    puts "check_sdc: $failures problems in mode $mode on $checked_db"
    exit 1
}
puts "check_sdc: mode $mode is fully constrained on $checked_db, $bounded endpoints by a set_max_delay alone"
