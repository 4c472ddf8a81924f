# Port buffers, design-rule and setup repair, detailed placement
source flow/common.tcl
source flow/settings/place.tcl

open_stage 3_1_stitch
set_layers

# The pin keep-outs have done their work in global placement. They become
# soft here, since the legalizer refuses the tap and end-cap cells that
# stand under any other blockage, and hold buffers may use them later. DEF
# allows a blockage to be soft or partial, not both.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setMaxDensity 0
        $blockage setSoft
    }
}

estimate_parasitics -placement

# Sign-off wants a buffer on every switching port.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# buffer_ports leaves out the ports that case analysis holds in some mode
# (scan_en, scan_mode, and scan_out behind its scan_mode gate), and the
# repairs remove the buffers of ports they judge held (trst_n, ahb_hresetn)
# unless they are marked do-not-touch.
# Each such port gets one BUFx2 next to its pin here, with every other cell
# of the port's net moved behind it. Clock ports get their tree's root
# buffer, and unread inputs have nothing to buffer.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_ports {clk hclk tck}
set port_buffers 0
proc port_buffer_place {bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
    list $x $y
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
        continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        continue
    }
    if {[llength $iterms] == 1} {
        set master [[[lindex $iterms 0] getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            # buffer_ports' own; the repairs below would remove it
            [[lindex $iterms 0] getInst] setDoNotTouch 1
            continue
        }
    }
    set plain [string map {[ _ ] _} $name]
    set inner [odb::dbNet_create [ord::get_db_block] "port_buffer_${plain}_net"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create [ord::get_db_block] $port_buffer_master "port_buffer_$plain"]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    lassign [port_buffer_place $bterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # The repairs remove buffers that they did not insert; this one stays.
    $buffer setDoNotTouch 1
    incr port_buffers
}
global_connect
puts "detail_place: $port_buffers port buffers added where buffer_ports left none"

# scan_en has case analysis in every mode, and would keep all its loads
# without -case_ports.
repair_design -case_ports

if {$repair_setup} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin
}

detailed_placement
improve_placement
check_placement

save_stage 3_2_detail
