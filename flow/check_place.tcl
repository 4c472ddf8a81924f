# Legal placement, macro places and supply connections of a placed database
source flow/common.tcl

set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_2_detail.odb"}]
read_kit
read_db $checked_db

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail_check {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# standard cells
if {[catch {check_placement -verbose} message]} {
    fail_check "check_placement: $message"
} else {
    puts "ok   check_placement finds every cell legal"
}

# macros
set before $failures
set shape [outline]
dict with shape {}
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 12} {
    fail_check "found [llength $macros] macros, not 12"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail_check "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
        fail_check [format "%s (%.2f %.2f %.2f %.2f) leaves the die" $name $x0 $y0 $x1 $y1]
    }
    if {$x1 > $notch_x && $y1 > $notch_y} {
        fail_check [format "%s (%.2f %.2f %.2f %.2f) stands on the notch" $name $x0 $y0 $x1 $y1]
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail_check [format "%s at (%.4f, %.4f) is off the manufacturing grid" $name $x0 $y0]
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        fail_check "$name is turned [$inst getOrient]"
    }
}

# Macro pairs: a shared edge is allowed, any common area is not.
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail_check "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {$failures == $before} {
    puts "ok   [llength $macros] macros fixed, inside the die, off the notch, on the grid and apart"
}

# supply pins of every instance
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            if {[incr open_pins] <= 20} {
                set found [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
                fail_check "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on $found, not $wanted"
            }
        }
    }
}
if {$open_pins > 20} {
    fail_check "[expr {$open_pins - 20}] more supply pins are not on their net"
}

# The grid itself, with every cell's rails, not only the straps as at the
# floorplan.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
        fail_check "check_power_grid finds $net open: $connected"
    } else {
        puts "ok   $net reaches every instance"
    }
}

if {$failures} {
    puts "check_place: $failures problems on $checked_db"
    exit 1
}
puts "check_place: placement, macros and supply are clean on $checked_db"
