# Share of SLVT cells among the standard cells
source flow/common.tcl

set checked_db $::env(CHECK_DB)
set limit_pct 25.0
if {![file readable $checked_db]} {
    fail "cannot read $checked_db"
}
read_kit
read_db $checked_db

# standard cells without taps, end caps and fill
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
if {!$cells} {
    fail "no standard cells in $checked_db"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
puts [format "check_slvt: %d of %d cells are SLVT, limit %.0f%%, in %s" $slvt $cells $limit_pct $checked_db]
if {$share > $limit_pct} {
    fail "SLVT share above $limit_pct%"
}
