# Hand-off views of the final block for the chip: a Liberty timing view of
# one mode (VIEWS_MODE, func or shift) at one corner (VIEWS_CORNER, slow or
# fast), and with the functional view at the slow corner the LEF abstract as
# well.
#
# Each corner is written in a session of its own: with both corners loaded
# the fast view would take the slow corner's clock-to-output and hide hold
# misses at the chip. The view is written without the ports' driving cell,
# which the timing model would otherwise count into every arc; the chip's
# own constraints give the driver.
#
# The shift view is written from the shift constraints with scan_en left
# free rather than held at 1, and scan_mode held at 1. Held, scan_en has no
# arc of its own in the view (a view written so had none, run record r11),
# and the chip needs those arcs to time the enable's rise and fall against
# the clocks. A free scan_en also keeps the functional inputs and outputs
# in the view, which the chip then times at the shift period.
source flow/common.tcl

set corner $::env(VIEWS_CORNER)
set ::views_mode func
if {[info exists ::env(VIEWS_MODE)] && $::env(VIEWS_MODE) ne ""} {
    set ::views_mode $::env(VIEWS_MODE)
}
if {$::views_mode ni {func shift}} {
    fail "no view of mode $::views_mode: func or shift"
}
set out $::env(VIEWS_OUT)
set spef [dict create slow $build/final_slow.spef fast $build/final_fast.spef]
if {![dict exists $spef $corner]} {
    fail "no corner $corner: slow or fast"
}
foreach input [list $build/final.odb [dict get $spef $corner]] {
    if {![file exists $input]} {
        fail "cannot read $input"
    }
}

read_kit $corner
read_db $build/final.odb

# The mode's constraints with the driving cells left out: set_driving_cell
# does nothing while they are read. In the shift view, the case analysis on
# scan_en is left out too.
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
    incr ::views_drivers_left
}
set ::views_drivers_left 0
rename set_case_analysis views_set_case_analysis
proc set_case_analysis {args} {
    if {$::views_mode eq "shift" && [llength $args] == 2
            && [get_full_name [get_ports -quiet scan_en]] eq "scan_en"
            && [lsort [lmap port [lindex $args 1] {get_full_name $port}]] eq {scan_en}} {
        incr ::views_cases_left
        return
    }
    views_set_case_analysis {*}$args
}
set ::views_cases_left 0
read_sdc constraints/$::views_mode.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
rename set_case_analysis {}
rename views_set_case_analysis set_case_analysis
if {$::views_drivers_left == 0} {
    fail "the constraints set no driving cell, so none was left out"
}
puts "views: $::views_drivers_left set_driving_cell lines left out"
if {$::views_mode eq "shift"} {
    if {$::views_cases_left != 1} {
        fail "the shift constraints held scan_en $::views_cases_left times, not once"
    }
    puts "views: the case analysis on scan_en left out"
}
set_propagated_clock [all_clocks]
read_spef [dict get $spef $corner]

file mkdir [file dirname $out]
set library ${design}_$corner
if {$::views_mode ne "func"} {
    set library ${design}_${::views_mode}_$corner
}
write_timing_model -library_name $library -cell_name $design $out.tmp
file rename -force $out.tmp $out
puts "views: wrote $out"

# The abstract's size is the die's box. Around an L-shaped die the writer
# blocks every layer outside the die, the notch too, which belongs to the
# chip; so the die is taken as its box for the abstract alone (this session
# writes no database), and flow/views_lef_notch.py then cuts the notch out of
# the obstructions. Within 2 um of the edge the abstract keeps the layout's
# own shapes, unbloated, and inside that it closes each busy layer whole:
# with the writer's default bloat, the obstruction round a pin covered its
# neighbours' spacing, and a test top's router left a marker at one pin
# (run record r10). A bloat factor of 1 still grew the shapes by the pins
# of four inputs into one obstruction that covered the gaps between their
# wires, and the test top's router left a spacing marker at one of them
# (r25), so the shapes are not grown at all.
if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) ne ""} {
    if {$::views_mode ne "func"} {
        fail "the abstract is written with the functional view"
    }
    set block [ord::get_db_block]
    set box [$block getDieArea]
    $block setDieArea [odb::Rect x [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    write_abstract_lef -bloat_factor 0 -edge_detail 2 $::env(VIEWS_LEF).tmp
    file rename -force $::env(VIEWS_LEF).tmp $::env(VIEWS_LEF)
    puts "views: wrote $::env(VIEWS_LEF)"
}
