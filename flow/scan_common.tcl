# Procedures shared by the scan stitching and the scan check

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc center {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# arm of the L: west of the notch, or below it
proc arm_of {x y} {
    global notch_x
    expr {$x < $notch_x ? "west" : "south-east"}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# buffers and inverters, input A and output Y
proc is_buffer {master} {
    regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName]
}

proc is_inverter {master} {
    regexp {^(INV|CKINV)} [$master getName]
}

proc is_first_stage {name} {
    regexp {(^|\.)meta_q(\[[0-9]+\])?(\$|$)} $name
}

# Clock domain of a clock pin: the port behind buffers and clock gates, or
# "" for anything else
set net_domain [dict create]
proc clock_domain {iterm} {
    global net_domain
    set net [$iterm getNet]
    set seen {}
    set domain ""
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $net_domain $name]} {
            set domain [dict get $net_domain $name]
            break
        }
        lappend seen $name
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set domain [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$domain ne "" || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_buffer $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    foreach name $seen {
        dict set net_domain $name $domain
    }
    return $domain
}

# pin following the port through buffers and pairs of inverters
proc driven_by_port {iterm port} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [expr {!$inverted}]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} {
            return 0
        }
        set inverted [expr {$inverted ^ [is_inverter [[$driver getInst] getMaster]]}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
