# Picture of a placed or routed layout, drawn offscreen from its DEF
foreach lef [concat $::env(TECH_LEF) $::env(STD_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc png_chunk {type body} {
    binary format Ia4a*I [string length $body] $type $body [zlib crc32 $type$body]
}

# save_image writes 32-bit RGBA, near 1 MB for this die at 0.25 um a
# pixel. Each colour is cut to 3 bits of red and green and 2 of blue, and
# the picture is written again with a palette of the mean colour of each
# cut, which looks the same at a tenth of the size.
proc write_palette_png {path} {
    set file [open $path rb]
    set data [read $file]
    close $file
    set idat ""
    set pos 8
    while {$pos < [string length $data]} {
        binary scan $data @${pos}Ia4 length type
        set body [string range $data [expr {$pos + 8}] [expr {$pos + 7 + $length}]]
        if {$type eq "IHDR"} {
            binary scan $body IIcucu width height depth colour
        } elseif {$type eq "IDAT"} {
            append idat $body
        }
        incr pos [expr {$length + 12}]
    }
    if {$depth != 8 || $colour != 6} {
        error "$path is not 8-bit RGBA"
    }

    # undo the PNG row filters
    set raw [zlib decompress $idat]
    set stride [expr {4 * $width}]
    set previous [lrepeat $stride 0]
    set rows ""
    for {set y 0} {$y < $height} {incr y} {
        binary scan $raw @[expr {$y * ($stride + 1)}]cucu$stride filter bytes
        set row {}
        for {set x 0} {$x < $stride} {incr x} {
            set left [expr {$x >= 4 ? [lindex $row end-3] : 0}]
            set up [lindex $previous $x]
            set corner [expr {$x >= 4 ? [lindex $previous [expr {$x - 4}]] : 0}]
            switch $filter {
                0 {set guess 0}
                1 {set guess $left}
                2 {set guess $up}
                3 {set guess [expr {($left + $up) / 2}]}
                4 {
                    set estimate [expr {$left + $up - $corner}]
                    set to_left [expr {abs($estimate - $left)}]
                    set to_up [expr {abs($estimate - $up)}]
                    set to_corner [expr {abs($estimate - $corner)}]
                    if {$to_left <= $to_up && $to_left <= $to_corner} {
                        set guess $left
                    } elseif {$to_up <= $to_corner} {
                        set guess $up
                    } else {
                        set guess $corner
                    }
                }
            }
            lappend row [expr {([lindex $bytes $x] + $guess) & 255}]
        }
        set previous $row

        set indices {}
        foreach {red green blue alpha} $row {
            set index [expr {($red >> 5) << 5 | ($green >> 5) << 2 | $blue >> 6}]
            lappend indices $index
            incr count($index)
            incr red_sum($index) $red
            incr green_sum($index) $green
            incr blue_sum($index) $blue
        }
        append rows [binary format cc* 0 $indices]
    }

    set palette ""
    for {set index 0} {$index < 256} {incr index} {
        if {[info exists count($index)]} {
            append palette [binary format ccc [expr {$red_sum($index) / $count($index)}] \
                [expr {$green_sum($index) / $count($index)}] [expr {$blue_sum($index) / $count($index)}]]
        } else {
            append palette [binary format ccc 0 0 0]
        }
    }
    set file [open $path wb]
    puts -nonewline $file "\x89PNG\r\n\x1a\n"
    puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
    puts -nonewline $file [png_chunk PLTE $palette]
    puts -nonewline $file [png_chunk IDAT [zlib compress $rows 9]]
    puts -nonewline $file [png_chunk IEND ""]
    close $file
}

# The supply grid covers the whole die on M5 to M9 and would hide the cells
# and signal wires, so supply nets stay out of the picture.
proc draw_picture {} {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Blockages/Placement" visible false
    save_image -resolution 0.25 $::env(PICTURE_PNG)
    write_palette_png $::env(PICTURE_PNG)
}

gui::show "draw_picture" false
