# Floorplan: the L outline, rows and tracks
source flow/common.tcl
source flow/settings/floorplan.tcl

read_kit
read_verilog $build/1_synth.v
link_design $design

# cell area after scan, and macro area
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> plain suffix]} {
        set master [$db findMaster "[dict get $scan_twins $plain]$suffix"]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
puts [format "floorplan: cells after scan %.1f um2, macros %.1f um2, core %.1f um2 at %.0f%%" \
    $cell_area $macro_area $core_target [expr {100 * $utilization}]]

proc snap_up {value} {
    global outline_grid
    expr {ceil($value / $outline_grid - 1e-9) * $outline_grid}
}

proc snap_down {value} {
    global outline_grid
    expr {floor($value / $outline_grid + 1e-9) * $outline_grid}
}

# Aspect ratio 1: a square bounding box gives the two arms of the L the same
# reach, so the way from the pixel pins on the west edge through the tile
# buffer to the output pins at the south-east, and the lane buses across the
# inner corner, are no longer than the area asks. Only where the west arm
# would be too narrow for the tile buffer's four columns and two channels is
# it widened, and the height then follows from the area.
set aspect_ratio 1.0
set tile_width [expr {$tile_west_margin + 4 * $tile_macro_width + 2 * $tile_channel \
    + $tile_pair_gap + 2 * $macro_halo}]
set least_width [expr {($tile_width + 2 * $core_margin) / (1 - $notch_width_share)}]

# core area of the L for a given width and height
proc l_core_area {width height} {
    global core_margin notch_width_share notch_height_share
    expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)
        - $notch_width_share * $width * $notch_height_share * $height}
}

# width at the aspect ratio, by bisection on the core area
set low 1.0
set high 10000.0
while {$high - $low > 1e-3} {
    set middle [expr {($low + $high) / 2}]
    if {[l_core_area $middle [expr {$aspect_ratio * $middle}]] < $core_target} {
        set low $middle
    } else {
        set high $middle
    }
}
set width $high
set height [expr {$aspect_ratio * $width}]
if {$width < $least_width} {
    puts [format "floorplan: width %.1f um leaves no room for the tile buffer, widened to %.1f um" \
        $width $least_width]
    set width $least_width
    set inner [expr {$width - 2 * $core_margin}]
    set height [expr {($core_target + 2 * $core_margin * $inner) \
        / ($inner - $notch_width_share * $notch_height_share * $width)}]
}
set width [snap_up $width]
set height [snap_up $height]
set notch_height [expr {$notch_height_share * $height}]

# The notch is at least W/3 by 0.4H, so its corner snaps toward the origin.
set notch_x [snap_down [expr {(1 - $notch_width_share) * $width}]]
set notch_y [snap_down [expr {$height - $notch_height}]]
set die [l_outline $width $height $notch_x $notch_y 0]
set core [l_outline $width $height $notch_x $notch_y $core_margin]
set core_area [polygon_area $core]
puts [format "floorplan: W %.2f um, H %.2f um, notch from (%.2f, %.2f), core %.1f um2, utilization %.1f%%" \
    $width $height $notch_x $notch_y $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
