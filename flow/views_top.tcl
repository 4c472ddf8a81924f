# The LEF abstract at a chip's level: a test top with the block placed from
# its abstract and a buffer on each of its signal pins, placed and routed on
# M2 to M7. The router must reach every pin and leave no marker. The top is
# only a test; it writes no database.
source flow/common.tcl

set lef $::env(VIEWS_LEF)
set report_file $::env(VIEWS_TOP_DRC)
if {![file exists $lef]} {
    fail "cannot read $lef"
}
read_lef $::env(TECH_LEF)
foreach std_lef $::env(STD_LEFS) {
    read_lef $std_lef
}
read_lef $lef

set db [ord::get_db]
set master [$db findMaster $design]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL" || $buffer eq "NULL"} {
    fail "no master $design in $lef, or no BUFx2_ASAP7_75t_R"
}
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip views_top]
$block setDefUnits [[$db getTech] getDbUnitsPerMicron]
set dbu [$block getDbUnitsPerMicron]
set block_inst [odb::dbInst_create $block $master u_block]

# a buffer between each signal pin of the block and a port of the top
set pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set inner [odb::dbNet_create $block "inner_$name"]
    set outer [odb::dbNet_create $block "outer_$name"]
    set buffer_inst [odb::dbInst_create $block $buffer "u_buf_$pins"]
    [$block_inst findITerm $name] connect $inner
    set port [odb::dbBTerm_create $outer "p_$pins"]
    if {[$mterm getIoType] eq "INPUT"} {
        [$buffer_inst findITerm Y] connect $inner
        [$buffer_inst findITerm A] connect $outer
        $port setIoType INPUT
    } else {
        [$buffer_inst findITerm A] connect $inner
        [$buffer_inst findITerm Y] connect $outer
        $port setIoType OUTPUT
    }
    incr pins
}
puts "views_top: $pins signal pins of $design, each with a buffer"

# A die with room round the block on every side, the block fixed in it.
set size [expr {[$master getWidth] / double($dbu)}]
set margin 43.2
set die [expr {$size + 2 * $margin}]
set die [expr {ceil($die / 0.27) * 0.27}]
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

global_route
file delete -force $report_file
detailed_route -output_drc $report_file -bottom_routing_layer M2 -top_routing_layer M7

# every net routed, and no marker
set open {}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
set markers 0
if {[file exists $report_file]} {
    set file [open $report_file]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
}
puts "FIGURE views_top_pins $pins"
puts "FIGURE views_top_unrouted_nets [llength $open]"
puts "FIGURE views_top_route_markers $markers"
if {[llength $open] || $markers} {
    fail "[llength $open] nets unrouted (such as [lrange $open 0 2]) and $markers markers, see $report_file"
}
puts "views_top: every pin of the abstract routed with no marker"
