# Timing of the test chip top in one mode at one corner, with the block as
# its view (CHIP_SIDE=view) or as its own netlist and SPEF (flat). The worst
# setup and hold slack at each flip-flop of the top goes to CHIP_TABLE.
source flow/common.tcl
source flow/chip_top_common.tcl

set mode $::env(CHIP_MODE)
set corner $::env(CHIP_CORNER)
set side $::env(CHIP_SIDE)
set dir $::env(CHIP_DIR)
set table_file $::env(CHIP_TABLE)
set std [dict create slow STD_LIBS_SLOW fast STD_LIBS_FAST]
if {![dict exists $std $corner]} {
    fail "no corner $corner: slow or fast"
}
set inputs [list $dir/chip_top.v $dir/chip_top.spef]
if {$side eq "view"} {
    lappend inputs $::env(CHIP_VIEW_LIB)
} elseif {$side eq "flat"} {
    lappend inputs $build/final.v $build/final_$corner.spef
} else {
    fail "CHIP_SIDE is $side, not view or flat"
}
foreach input $inputs {
    if {![file exists $input]} {
        fail "cannot read $input"
    }
}

foreach lib $::env([dict get $std $corner]) {
    read_liberty $lib
}
if {$side eq "view"} {
    read_liberty $::env(CHIP_VIEW_LIB)
} else {
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
    read_verilog $build/final.v
}
read_verilog $dir/chip_top.v
link_design chip_top

chip_write_sdc $dir/chip_top_${mode}_$side.sdc $mode $side
read_sdc $dir/chip_top_${mode}_$side.sdc
set_propagated_clock [all_clocks]
read_spef $dir/chip_top.spef
if {$side eq "flat"} {
    read_spef -path u_block $build/final_$corner.spef
}

# worst slack in ps of the paths of a kind through a pin, or "none"
proc pin_slack {kind pin delay} {
    set paths [find_timing_paths $kind $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst none
    foreach path $paths {
        set slack [$path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "none"} {
        return none
    }
    format %.2f [expr {$worst * 1e12}]
}

set file [open $table_file.tmp w]
puts $file "# flip-flop setup_ps hold_ps"
set count 0
set worst [dict create setup none hold none]
foreach cell [lsort [lmap c [get_cells {u_launch_* u_capture_*}] {get_full_name $c}]] {
    if {[string match u_launch_* $cell]} {
        set row [list [pin_slack -from $cell/CLK max] [pin_slack -from $cell/CLK min]]
    } else {
        set row [list [pin_slack -to $cell/D max] [pin_slack -to $cell/D min]]
    }
    puts $file "$cell [join $row { }]"
    foreach check {setup hold} value $row {
        if {$value ne "none" && ([dict get $worst $check] eq "none" || $value < [dict get $worst $check])} {
            dict set worst $check $value
        }
    }
    incr count
}
close $file
file rename -force $table_file.tmp $table_file
if {$count == 0} {
    fail "no flip-flop of the top was found"
}
puts "chip_top_timing: $count flip-flops of the top written to $table_file"
puts "FIGURE chip_top_${side}_${mode}_${corner}_worst_setup_ps [dict get $worst setup]"
puts "FIGURE chip_top_${side}_${mode}_${corner}_worst_hold_ps [dict get $worst hold]"
