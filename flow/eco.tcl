# ECO on the routed design: repair the last setup, hold and design-rule
# violations on extracted wires, and route what changed
source flow/common.tcl
source flow/settings/scenes.tcl
source flow/settings/route.tcl

set ::clock_tree_built 1
open_scenes final
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Parasitics of the final views, or those that sign-off extracted, one file
# for each corner.
foreach corner $corners {
    set variable ECO_SPEF_[string toupper $corner]
    set spef($corner) [expr {[info exists ::env($variable)] ? $::env($variable) : "$build/final_$corner.spef"}]
    if {![file readable $spef($corner)]} {
        fail "cannot read $spef($corner)"
    }
}
foreach scene [scene_names] {
    read_spef -corner $scene $spef([lindex [split $scene _] end])
}
report_scenes 5_3_eco_before "routed, before the ECO"

# Each instance's master and place, and each net's pins, to find what the
# repairs touch.
proc snapshot {} {
    set places [dict create]
    set pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    list $places $pins
}

remove_fillers
lassign [snapshot] places_before pins_before

# Only what misses its margin is repaired: the repairs would otherwise pad
# ends that meet, and every change costs routing.
proc worst {side} {
    tcl::mathfunc::min {*}[lmap scene [scene_names] {worst_slack $side -scene $scene}]
}
global_route -start_incremental
repair_design -case_ports
repair_test_nets
if {[worst -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {[worst -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
detailed_placement
check_placement

# A net whose pins changed, or whose cells moved or changed size, loses its
# wires, and the router lays them again from new guides.
lassign [snapshot] places_after pins_after
set moved {}
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        lappend moved $name
    }
}
set touched [dict create]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
set block [ord::get_db_block]
foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
set wires 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
puts "eco: [llength $moved] cells new, moved or resized, [dict size $touched] nets touched, $wires wires removed"
global_route -end_incremental

detailed_route -output_drc $build/reports/5_3_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1
save_stage 5_3_eco

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_scenes 5_3_eco "routed, after the ECO, extracted"
