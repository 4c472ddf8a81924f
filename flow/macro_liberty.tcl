# Copy a macro's Liberty view without internal and leakage power
#
# Sign-off adds the specified macro power on top of what a macro's Liberty
# gives, and the kit's fakeram views carry power of their own, so we strip
# it here and leave every timing table as it is.
#
# usage: tclsh flow/macro_liberty.tcl IN.lib OUT.lib

lassign $argv source target
if {$source eq "" || $target eq ""} {
    puts stderr "usage: tclsh macro_liberty.tcl IN.lib OUT.lib"
    exit 2
}

set file [open $source]
set lines [split [read $file] "\n"]
close $file

set kept {}
set depth 0
set skip_until -1
set removed_groups 0
set zeroed 0
foreach line $lines {
    set opening [regexp -all {\{} $line]
    set closing [regexp -all {\}} $line]

    # inside a group that is being dropped
    if {$skip_until >= 0} {
        incr depth [expr {$opening - $closing}]
        if {$depth <= $skip_until} {
            set skip_until -1
        }
        continue
    }

    # power groups
    if {[regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
        incr removed_groups
        set skip_until $depth
        incr depth [expr {$opening - $closing}]
        if {$depth <= $skip_until} {
            set skip_until -1
        }
        continue
    }

    # cell leakage attribute
    if {[regexp {^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+(\s*;.*)$} $line -> head tail]} {
        set line "${head}0${tail}"
        incr zeroed
    }

    incr depth [expr {$opening - $closing}]
    lappend kept $line
}

if {$depth != 0} {
    puts stderr "macro_liberty: unbalanced braces in $source"
    exit 1
}
if {$removed_groups == 0 || $zeroed == 0} {
    puts stderr "macro_liberty: no power groups or leakage found in $source"
    exit 1
}

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "macro_liberty: $target, $removed_groups power groups removed, leakage set to 0"
