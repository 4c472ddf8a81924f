# Test chip top round the block, from its abstract and views alone
source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/chip_top_common.tcl

set dir $::env(CHIP_DIR)
set views $::env(CHIP_VIEWS)
if {![file exists $views/$design.lef]} {
    fail "cannot read $views/$design.lef"
}
file mkdir $dir

# the block's pins from its abstract, buses whole
read_lef $::env(TECH_LEF)
foreach lef $::env(STD_LEFS) {
    read_lef $lef
}
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "no master $design in $views/$design.lef"
}
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend pins [list [$mterm getName] [string tolower [$mterm getIoType]]]
}
set pins [lsort -index 0 $pins]

# The top's netlist. Every bit has a net of its own, and each bus of the
# block is joined whole, most significant bit first.
set clocks {clk hclk tck}
set ports {}
set wires {}
set cells {}
set buses [dict create]
set flops 0
foreach pin $pins {
    lassign $pin name direction
    set flat [chip_flat_name $name]
    set base $name
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name all base bit
    if {$name in $clocks} {
        lappend ports "input $name"
        dict lappend buses $base [list $bit $name]
        continue
    }
    set clock [chip_clock_of $name]
    if {$clock eq ""} {
        lappend ports "$direction $flat"
        dict lappend buses $base [list $bit $flat]
        continue
    }
    lappend wires "wire n_$flat;"
    dict lappend buses $base [list $bit n_$flat]
    if {$direction eq "input"} {
        lappend ports "input in_$flat"
        lappend cells "$chip_flop u_launch_$flat (.CLK($clock), .D(in_$flat), .QN(n_$flat));"
    } else {
        lappend ports "output out_$flat"
        lappend cells "$chip_flop u_capture_$flat (.CLK($clock), .D(n_$flat), .QN(out_$flat));"
    }
    incr flops
}
set connections {}
dict for {base bits} $buses {
    set nets [lmap entry [lsort -integer -decreasing -index 0 $bits] {lindex $entry 1}]
    if {[llength $bits] == 1 && [lindex $bits 0 0] == -1} {
        lappend connections ".$base\([lindex $nets 0]\)"
    } else {
        lappend connections ".$base\(\{[join $nets {, }]\}\)"
    }
}
set file [open $dir/chip_top_input.v.tmp w]
puts $file "// Written by flow/chip_top.tcl from the block's abstract; a test top, not a design."
puts $file "module chip_top ("
puts $file "    [join $ports ",\n    "]\n);"
puts $file "    [join $wires "\n    "]"
puts $file "    [join $cells "\n    "]"
puts $file "    $design u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
file rename -force $dir/chip_top_input.v.tmp $dir/chip_top_input.v
puts "chip_top: [llength $pins] pins of the block, $flops flip-flops of the top"

# Both modes at both corners in one session for the trees and the repair,
# each scene with its own view of the block: the trap of one corner a
# session is in writing a view, not in reading several.
set std [dict create slow $::env(STD_LIBS_SLOW) fast $::env(STD_LIBS_FAST)]
# The timer takes a cell's arcs from the first library that holds it and
# only their delays from each scene's own, so the shift views, whose arcs
# are those of the functional views and scan_en's and scan_out's besides,
# are read first. Read after them, scan_en had no arc, and its hold in
# shift went unrepaired.
set view_libs [dict create \
    shift_slow $views/${design}_shift_slow.lib shift_fast $views/${design}_shift_fast.lib \
    func_slow $views/${design}_slow.lib func_fast $views/${design}_fast.lib]
dict for {scene lib} $view_libs {
    if {![file exists $lib]} {
        fail "cannot read $lib"
    }
    read_liberty $lib
}
foreach corner {slow fast} {
    foreach lib [dict get $std $corner] {
        read_liberty $lib
    }
}
read_verilog $dir/chip_top_input.v
link_design chip_top

foreach mode {func shift} {
    chip_write_sdc $dir/chip_top_$mode.sdc $mode view
    read_sdc -mode $mode $dir/chip_top_$mode.sdc
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode \
            -liberty [concat [dict get $std $corner] [list [dict get $view_libs ${mode}_$corner]]]
    }
}
set_mode func
set_wire_values
set_layout_dont_use

# A die with room round the block, the block fixed in it. The top has no
# power grid: only timing is tried here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set block_inst [$block findInst u_block]
set size [expr {[$master getWidth] / double($dbu)}]
set margin 43.2
set die [expr {ceil(($size + 2 * $margin) / 0.27) * 0.27}]
initialize_floorplan -die_area [list 0 0 $die $die] \
    -core_area [list 5.4 5.4 [expr {$die - 5.4}] [expr {$die - 5.4}]] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
$block_inst setOrient R0
$block_inst setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$block_inst setPlacementStatus FIRM
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
set_layers
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.6
detailed_placement
check_placement

# The trees balance the block's clock pins by the insertion in its views.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
set_layers

# Hold again on global routes, as the block's own flow does.
global_route
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
check_placement

# Route and extract, then repair hold on the extracted wires and route
# again while the repair adds cells. The top's tree runs through up to ten
# buffers to meet the block's insertion, and extraction put its flip-flops
# about 30 ps earlier at FF than global routes did, which left scan_en 19
# ps short of hold in shift.
proc route_and_extract {dir} {
    global top_signal_layer extraction_rules
    file delete -force $dir/chip_top_drc.rpt
    detailed_route -output_drc $dir/chip_top_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer
    set markers 0
    if {[file exists $dir/chip_top_drc.rpt]} {
        set report [open $dir/chip_top_drc.rpt]
        set markers [regexp -all -line {^violation type:} [read $report]]
        close $report
    }
    if {$markers > 0} {
        fail "$markers routing markers, see $dir/chip_top_drc.rpt"
    }
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $dir/chip_top.spef
    read_spef $dir/chip_top.spef
}

proc instance_count {} {
    llength [[ord::get_db_block] getInsts]
}

set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
    route_and_extract $dir
    set before [instance_count]
    repair_timing -hold -hold_margin $eco_hold_margin
    set added [expr {[instance_count] - $before}]
    puts "chip_top: round $round, $added cells added by hold repair on extracted wires"
    if {$added == 0} {
        break
    }
    detailed_placement
    check_placement
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route
}
if {$round > $rounds} {
    fail "hold repair still added cells after $rounds rounds of routing"
}
puts "FIGURE chip_top_route_rounds $round"
puts "FIGURE chip_top_route_markers 0"
puts "FIGURE chip_top_instances [instance_count]"

write_def $dir/chip_top.def
write_verilog $dir/chip_top.v
puts "chip_top: written to $dir"
