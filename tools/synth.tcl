# Synthesis of musanze_enc with gatesyn
#
# Run from the project's root by tools/tools.mk, which passes the inputs in
# the environment: SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_OUT, SYNTH_THREADS,
# SYNTH_LIBS (standard cells, slow corner), SYNTH_MACRO_LIBS, SYNTH_LEFS and
# SYNTH_UNITS (modules kept while the netlist is built).

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out $out/reports
set_thread_count $::env(SYNTH_THREADS)

# Libraries: the standard cells first, since the first file sets the units
# (ps and fF), and the macros last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells. Flip-flops are held to DFFHQN, which the scan swap after the
# floorplan replaces by SDFH of the same size; DFFHQx4 has no scan twin.
# Scan flip-flops, clock gates and latches are not inferred, and the small
# xp and x1p cells are barred as in the kit's flow to ease routing.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
}

# Registers keep the names and values of the RTL, so that sign-off's RTL
# comparison and the BIST select's case analysis find them. Constant and
# equal registers stay too.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Units stay modules while the netlist is built, so that every cell of the
# flat netlist carries its unit's path: the lane guides in placement and the
# timing reports by unit go by it.
set_keep_hierarchy $::env(SYNTH_UNITS)

# SLVT counts as larger, to hold it well under the 25% cap.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/synth_stages

report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
write_register_record $out/reports/synth_registers.tsv
write_netlist -flat -paths $out/1_synth.v
