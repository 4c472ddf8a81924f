# Macro placement, halos and pin keep-outs
source flow/common.tcl
source flow/settings/floorplan.tcl

read_kit
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shape [outline]
dict with shape {}
set lane_top [expr {$lane_height_share * $notch_y}]

# Place a macro with its lower left corner at x y (um), snapped to the site
# and row grid, and fix it. Returns its box in um.
proc put_macro {inst x y orientation} {
    set x [expr {round($x / 0.054) * 0.054}]
    set y [expr {round($y / 0.27) * 0.27}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

# Partial blockage in front of the pin edge, which is on the west side for R0
# and on the east side for MY: global placement keeps its density low there,
# to leave room for the hold buffers that the macro inputs will need.
proc keep_out_pins {box orientation} {
    global macro_halo pin_keepout pin_keepout_density
    lassign $box x0 y0 x1 y1
    if {$orientation eq "MY"} {
        set kx0 [expr {$x1 + $macro_halo}]
        set kx1 [expr {$kx0 + $pin_keepout}]
    } else {
        set kx1 [expr {$x0 - $macro_halo}]
        set kx0 [expr {$kx1 - $pin_keepout}]
    }
    create_blockage -region [list $kx0 $y0 $kx1 $y1] -max_density $pin_keepout_density
}

# Tile buffer: macro 4 * slot + bank, bank b in column b, slot 0 on top.
set column_x {}
set x [expr {$core_margin + $tile_west_margin + $macro_halo}]
foreach step [list $tile_channel $tile_pair_gap $tile_channel 0] {
    lappend column_x $x
    set x [expr {$x + $tile_macro_width + $step}]
}
set row_y [list \
    [expr {$height - $core_margin - $macro_halo - $tile_macro_height}] \
    [expr {$height - $core_margin - 2 * $macro_halo - 2 * $tile_macro_height}]]
if {[lindex $row_y 1] - $macro_halo < $lane_top} {
    fail "the tile buffer reaches down into the lane strip"
}
set placed 0
foreach inst [instances_of fakeram_256x64] {
    if {![regexp {u_mem_s([01])b([0-3])} [$inst getName] -> slot bank]} {
        fail "tile-buffer macro [$inst getName] has no slot and bank in its path"
    }
    set orientation [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    set box [put_macro $inst [lindex $column_x $bank] [lindex $row_y $slot] $orientation]
    keep_out_pins $box $orientation
    incr placed
}
if {$placed != 8} {
    fail "found $placed tile-buffer macros, not 8"
}

# Context macros, flush with the core edge of their lane and facing it:
# lane 0 on the west edge, lane 1 on the south edge, lanes 2 and 3 on the
# east edge.
set ctx_master [[ord::get_db] findMaster fakeregfile_128x64]
set ctx_width [expr {double([$ctx_master getWidth]) / $dbu}]
set ctx_height [expr {double([$ctx_master getHeight]) / $dbu}]
set lane_span [list \
    [list $core_margin $lane_top] \
    [list [expr {$notch_x / 2}] $notch_x] \
    [list $core_margin $lane_top] \
    [list $lane_top $notch_y]]
set placed 0
foreach inst [instances_of fakeregfile_128x64] {
    if {![regexp {g_lane\\?\[([0-3])\\?\]} [$inst getName] -> lane]} {
        fail "context macro [$inst getName] has no lane in its path"
    }
    lassign [lindex $lane_span $lane] from to
    set middle [expr {($from + $to) / 2}]
    switch $lane {
        0 {
            set orientation MY
            set x $core_margin
            set y [expr {$middle - $ctx_height / 2}]
        }
        1 {
            set orientation MY
            set x [expr {$middle - $ctx_width / 2}]
            set y $core_margin
        }
        default {
            set orientation R0
            set x [expr {$width - $core_margin - $ctx_width}]
            set y [expr {$middle - $ctx_height / 2}]
        }
    }
    set box [put_macro $inst $x $y $orientation]
    keep_out_pins $box $orientation
    incr placed
}
if {$placed != 4} {
    fail "found $placed context macros, not 4"
}

# halos: no rows within them
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_2_macros
