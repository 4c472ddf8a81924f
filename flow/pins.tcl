# Pins by side
source flow/common.tcl
source flow/settings/pins.tcl

read_kit
read_db $build/2_2_macros.odb

set block [ord::get_db_block]
set shape [outline]
dict with shape {}

# edge lengths; the top edge ends at the notch
set edge_end [dict create left $height right $notch_y bottom $width top $notch_x]

set assigned {}
foreach {group side from to patterns} $pin_groups {
    set names {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        fail "pin group $group matches no port"
    }
    set length [dict get $edge_end $side]
    set begin [expr {$from * $length}]
    set end [expr {$to * $length}]
    set_io_pin_constraint -pin_names $names -region $side:$begin-$end
    puts [format "pins: %-7s %3d pins on %s %.1f-%.1f um" $group [llength $names] $side $begin $end]
    lappend assigned {*}$names
}

# every port belongs to a group
foreach term [$block getBTerms] {
    if {[$term getName] ni $assigned} {
        fail "port [$term getName] is in no pin group"
    }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_avoidance

save_stage 2_3_pins
