# Global placement, timing and routability driven, with a soft guide for
# each lane.
#
# The placer holds the cells of any region inside it, so a guide is made
# soft in two passes: the first places each lane inside its region, then the
# regions are dropped and the second pass goes on from those places with
# every cell free to move.
source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl

open_stage 2_6_scan
set_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shape [outline]
dict with shape {}
set lane_top [expr {$lane_height_share * $notch_y}]

# Lane guides: lanes 0 and 1 side by side south of the front end in the west
# arm, lanes 2 and 3 one above the other in the south-east arm.
set lane_box [list \
    [list $core_margin $core_margin [expr {$notch_x / 2}] $lane_top] \
    [list [expr {$notch_x / 2}] $core_margin $notch_x $lane_top] \
    [list $notch_x $core_margin [expr {$width - $core_margin}] $lane_top] \
    [list $notch_x $lane_top [expr {$width - $core_margin}] [expr {$notch_y - $core_margin}]]]

set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]
            && ![[$inst getMaster] isBlock]} {
        dict lappend members $lane $inst
    }
}
foreach lane {0 1 2 3} {
    if {![dict exists $members $lane]} {
        fail "lane $lane has no cells"
    }
    set region [odb::dbRegion_create $block lane$lane]
    lassign [lindex $lane_box $lane] x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region lane$lane]
    foreach inst [dict get $members $lane] {
        $group addInst $inst
    }
    puts [format "global_place: lane %d guide %.1f %.1f %.1f %.1f, %d cells" \
        $lane $x0 $y0 $x1 $y1 [llength [dict get $members $lane]]]
}

# The row cache is a dense field of registers, clock gates and read
# multiplexers whose gated clocks and read buses crowd the horizontal layers
# above it. Padding its cells spreads it over more routing tracks.
set padded [get_cells {u_walker.u_cache.*}]
set_placement_padding -instances $padded -left $cache_padding -right $cache_padding
puts "global_place: [llength $padded] row-cache cells padded by $cache_padding sites a side"

# first pass, lanes in their regions
global_placement -timing_driven -density $place_density -random_seed $place_seed

# second pass, free
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
# The field between the lanes and the tile buffer's pin keep-outs, where
# the row cache stands, is held to a lower density in the second pass. In
# the first pass the lanes' regions leave the front end no room for it.
set tile_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {u_tile_buf.*} [$inst getName]]} {
        set tile_bottom [expr {min($tile_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}
if {$tile_bottom > $height} {
    fail "no tile-buffer macro"
}
set field [list $core_margin $lane_top [expr {$notch_x - $core_margin}] \
    [expr {$tile_bottom - $macro_halo - $pin_keepout}]]
set field_blockage [create_blockage -region $field -max_density $field_density]
puts [format "global_place: field %.2f %.2f %.2f %.2f at most %d%% dense in the second pass" \
    {*}$field $field_density]

global_placement -incremental -timing_driven -routability_driven -density $place_density \
    -random_seed $place_seed

# The field's blockage has done its work; the later stages and the floorplan
# check see only the macros' keep-outs.
odb::dbBlockage_destroy $field_blockage

save_stage 3_1_global
