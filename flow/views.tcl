# Hand-off views of the final block for the chip: a Liberty timing view of
# functional mode at one corner (VIEWS_CORNER, slow or fast), and at the
# slow corner the LEF abstract as well.
#
# Each corner is written in a session of its own: with both corners loaded
# the fast view would take the slow corner's clock-to-output and hide hold
# misses at the chip. The view is written without the ports' driving cell,
# which the timing model would otherwise count into every arc; the chip's
# own constraints give the driver.
source flow/common.tcl

set corner $::env(VIEWS_CORNER)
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
# does nothing while they are read.
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
    incr ::views_drivers_left
}
set ::views_drivers_left 0
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if {$::views_drivers_left == 0} {
    fail "the constraints set no driving cell, so none was left out"
}
puts "views: $::views_drivers_left set_driving_cell lines left out"
set_propagated_clock [all_clocks]
read_spef [dict get $spef $corner]

file mkdir [file dirname $out]
write_timing_model -library_name ${design}_$corner -cell_name $design $out.tmp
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
# (run record r10).
if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) ne ""} {
    set block [ord::get_db_block]
    set box [$block getDieArea]
    $block setDieArea [odb::Rect x [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    write_abstract_lef -bloat_factor 1 -edge_detail 2 $::env(VIEWS_LEF).tmp
    file rename -force $::env(VIEWS_LEF).tmp $::env(VIEWS_LEF)
    puts "views: wrote $::env(VIEWS_LEF)"
}
