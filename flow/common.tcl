# Procedures shared by the layout stages

set build $::env(BUILD)
set design $::env(DESIGN)

proc read_kit {{corner slow}} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(STD_LEFS) {
        read_lef $lef
    }
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    set libs(slow) STD_LIBS_SLOW
    set libs(fast) STD_LIBS_FAST
    if {![info exists libs($corner)] || ![info exists ::env($libs($corner))]} {
        fail "no standard-cell libraries for the $corner corner"
    }
    foreach lib $::env($libs($corner)) {
        read_liberty $lib
    }
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}

# Wire values of the kit's own correlation, at their place in the kit.
proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Cells that repairs may not use: the kit flow's small xp and x1p cells,
# flip-flops without a scan twin, and latches and clock gates, which only
# the RTL places.
proc set_layout_dont_use {} {
    set_dont_use {
        *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
        DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
        ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    }
}

# Open the database that a stage wrote, with its constraints.
proc open_stage {name {sdc constraints/func.sdc}} {
    global build
    read_kit
    read_db $build/$name.odb
    read_sdc $sdc
    set_wire_values
    set_layout_dont_use
}

# Save a stage as a database, and as DEF for the open tools.
proc save_stage {name} {
    global build
    write_db $build/$name.odb.tmp
    write_def $build/$name.def
    file rename -force $build/$name.odb.tmp $build/$name.odb
}

# Stop the stage with a message and a failing exit code.
proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

# Each plain flip-flop and the scan flip-flop of the same size that replaces
# it after the floorplan. Both have only QN.
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# Signals route on M2 to M7; M1 holds the cells' pins and rails, and M8 and
# M9 carry power only.
set signal_layers M2-M7
set top_signal_layer M7

proc set_layers {} {
    global signal_layers
    set_routing_layers -signal $signal_layers -clock $signal_layers
}

# area of a master in um2
proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# The L outline as x y pairs, counterclockwise from the south-west corner,
# inset by margin: a box W by H with a notch cut from its north-east corner.
proc l_outline {width height notch_x notch_y margin} {
    set m $margin
    list $m $m [expr {$width - $m}] $m \
        [expr {$width - $m}] [expr {$notch_y - $m}] \
        [expr {$notch_x - $m}] [expr {$notch_y - $m}] \
        [expr {$notch_x - $m}] [expr {$height - $m}] \
        $m [expr {$height - $m}]
}

# area of such a polygon (shoelace)
proc polygon_area {points} {
    set sum 0.0
    set count [expr {[llength $points] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set j [expr {($i + 1) % $count}]
        set xi [lindex $points [expr {2 * $i}]]
        set yi [lindex $points [expr {2 * $i + 1}]]
        set xj [lindex $points [expr {2 * $j}]]
        set yj [lindex $points [expr {2 * $j + 1}]]
        set sum [expr {$sum + $xi * $yj - $xj * $yi}]
    }
    expr {abs($sum) / 2.0}
}

# The die's bounding box and the notch corner, in um, from the die polygon.
proc outline {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$block getDieArea]
    set width [expr {double([$box xMax]) / $dbu}]
    set height [expr {double([$box yMax]) / $dbu}]
    set notch_x $width
    set notch_y $height
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
            set notch_x $x
            set notch_y $y
        }
    }
    dict create width $width height $height notch_x $notch_x notch_y $notch_y
}

# Instances of a master, sorted by name.
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
