# Area of the cells that hold repair added, against the standard cells' area
source flow/common.tcl

set checked_db $::env(CHECK_DB)
set limit_pct 8.0
if {![file readable $checked_db]} {
    fail "cannot read $checked_db"
}
read_kit
read_db $checked_db

# Hold repair names each buffer it inserts hold<N>, and nothing else in
# the flow takes that name, so by default the hold cells are found by name.
# A hold step that keeps a list of what it added (one instance a line) can
# pass it as HOLD_LIST instead.
set listed {}
if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
    if {[catch {open $::env(HOLD_LIST)} file]} {
        fail "cannot read the hold list $::env(HOLD_LIST)"
    }
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne ""} {
            dict set listed [string trim $line] 1
        }
    }
    close $file
    set found_by "the list $::env(HOLD_LIST)"
} else {
    set found_by "name"
}

# standard cells without taps, end caps and fill
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {$found_by eq "name"} {
        set is_hold [regexp {^hold[0-9]+$} $name]
    } else {
        set is_hold [dict exists $listed $name]
    }
    if {$is_hold} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area <= 0} {
    fail "no standard cells in $checked_db"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "FIGURE hold_buffer_area_pct %.2f" $share]
puts [format "check_hold_area: %d hold cells by %s, %.1f of %.1f um2, limit %.0f%%, in %s" \
    $hold_count $found_by $hold_area $cell_area $limit_pct $checked_db]
if {$share >= $limit_pct} {
    fail "hold cells take $limit_pct% of the cell area or more"
}
